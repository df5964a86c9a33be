# Element formats, scales and special values

from fractions import Fraction

import pytest

from model import mxu_model as mx
import reference as ref

# largest normal and smallest subnormal magnitudes, OCP MX specification section 5.3
FLOAT_LIMITS = {
    mx.E4M3: (Fraction(448), Fraction(1, 2 ** 9)),
    mx.E5M2: (Fraction(57344), Fraction(1, 2 ** 16)),
    mx.E2M3: (Fraction(15, 2), Fraction(1, 8)),
    mx.E3M2: (Fraction(28), Fraction(1, 16)),
    mx.E2M1: (Fraction(6), Fraction(1, 2)),
}

ONE = {mx.E4M3: 0x38, mx.E5M2: 0x3C, mx.E2M3: 0x08, mx.E3M2: 0x0C, mx.E2M1: 0x2, mx.INT8: 0x40, mx.INT4: 0x4}
NEGATIVE_ONE = {fmt: code | 1 << (mx.ELEMENT_BITS[fmt] - 1) for fmt, code in ONE.items() if fmt in mx.FLOAT_FORMATS}
NEGATIVE_ONE.update({mx.INT8: 0xC0, mx.INT4: 0xC})

# every special encoding
SPECIALS = {
    mx.E4M3: {0x7F: "nan", 0xFF: "nan"},
    mx.E5M2: {0x7C: "+inf", 0xFC: "-inf", 0x7D: "nan", 0x7E: "nan", 0x7F: "nan",
              0xFD: "nan", 0xFE: "nan", 0xFF: "nan"},
}


def one_word_row(fmt, weight_code, act_code, weight_scale=127, act_scale=127):
    """A one-word row with a single non-zero slot 0."""
    count = mx.ELEMENTS_PER_WORD[fmt]
    weight = mx.pack_word(fmt, [weight_code] + [0] * (count - 1))
    activation = mx.pack_word(fmt, [act_code] + [0] * (count - 1))
    return [weight], [weight_scale], [activation], [act_scale]


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_decode_matches_ocp_values(fmt):
    print("checking every code of", mx.FORMAT_NAMES[fmt])
    for code in range(1 << mx.ELEMENT_BITS[fmt]):
        expected = ref.ocp_value(fmt, code)
        sign, magnitude, exponent, is_nan, is_inf = mx.decode(fmt, code)
        if expected == "nan":
            assert is_nan and not is_inf, hex(code)
        elif expected in ("+inf", "-inf"):
            assert is_inf and not is_nan, hex(code)
            assert sign == (expected == "-inf")
        else:
            assert not is_nan and not is_inf, hex(code)
            assert (-1) ** sign * magnitude * Fraction(2) ** exponent == expected, hex(code)
            assert mx.element_value(fmt, code) == expected


@pytest.mark.parametrize("fmt", mx.FLOAT_FORMATS, ids=mx.FORMAT_NAMES.get)
def test_float_range(fmt):
    largest, smallest = FLOAT_LIMITS[fmt]
    values = [mx.element_value(fmt, code) for code in range(1 << mx.ELEMENT_BITS[fmt])]
    finite = [abs(value) for value in values if value is not None]
    assert max(finite) == largest
    assert min(value for value in finite if value) == smallest


def test_integer_range():
    assert mx.element_value(mx.INT8, 0x80) == Fraction(-128, 64)
    assert mx.element_value(mx.INT8, 0x7F) == Fraction(127, 64)
    assert mx.decode(mx.INT8, 0x80) == (1, 128, -6, False, False)
    assert mx.element_value(mx.INT4, 0x8) == Fraction(-8, 4)
    assert mx.element_value(mx.INT4, 0x7) == Fraction(7, 4)


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_special_encodings(fmt):
    # formats without specials must treat every code as finite
    specials = SPECIALS.get(fmt, {})
    found = {code for code in range(1 << mx.ELEMENT_BITS[fmt]) if mx.decode(fmt, code)[3] or mx.decode(fmt, code)[4]}
    assert found == set(specials)

    # each special times 1.0 and times 0
    for code, kind in specials.items():
        print(mx.FORMAT_NAMES[fmt], hex(code), kind)
        times_one = mx.to_bf16(mx.lane_row(fmt, *one_word_row(fmt, code, ONE[fmt])))
        times_minus_one = mx.to_bf16(mx.lane_row(fmt, *one_word_row(fmt, NEGATIVE_ONE[fmt], code)))
        times_zero = mx.to_bf16(mx.lane_row(fmt, *one_word_row(fmt, code, 0)))
        if kind == "nan":
            assert times_one == mx.BF16_NAN
            assert times_minus_one == mx.BF16_NAN
            assert times_zero == mx.BF16_NAN
        else:
            signed = mx.BF16_POS_INF if kind == "+inf" else mx.BF16_NEG_INF
            flipped = mx.BF16_NEG_INF if kind == "+inf" else mx.BF16_POS_INF
            assert times_one == signed
            assert times_minus_one == flipped
            assert times_zero == mx.BF16_NAN


def test_infinity_keeps_product_sign():
    # +Inf weight times -1.0 and -Inf times -1.0
    assert mx.to_bf16(mx.lane_row(mx.E5M2, *one_word_row(mx.E5M2, 0x7C, 0xBC))) == mx.BF16_NEG_INF
    assert mx.to_bf16(mx.lane_row(mx.E5M2, *one_word_row(mx.E5M2, 0xFC, 0xBC))) == mx.BF16_POS_INF

    # infinity times infinity, and negative zero times infinity
    assert mx.to_bf16(mx.lane_row(mx.E5M2, *one_word_row(mx.E5M2, 0x7C, 0xFC))) == mx.BF16_NEG_INF
    assert mx.to_bf16(mx.lane_row(mx.E5M2, *one_word_row(mx.E5M2, 0x80, 0x7C))) == mx.BF16_NAN


def test_infinity_is_not_a_large_number():
    # an E5M2 +Inf read as 1.0 x 2^16 would give 65,536
    raw = mx.lane_row(mx.E5M2, *one_word_row(mx.E5M2, 0x7C, 0x3C))
    assert raw >> mx.FLAG_SHIFT == mx.FLAG_POS_INF
    assert mx.to_bf16(raw) == 0x7F80
    assert mx.raw_to_float(raw) == float("inf")


def test_both_infinities_in_one_row_give_nan():
    # +Inf in word 0 and -Inf in word 1 of a two-word row
    zeros = [0] * 7
    weights = [mx.pack_word(mx.E5M2, [0x7C] + zeros), mx.pack_word(mx.E5M2, [0xFC] + zeros)]
    activations = [mx.pack_word(mx.E5M2, [0x3C] + zeros)] * 2
    raw = mx.lane_row(mx.E5M2, weights, [127], activations, [127])
    assert raw >> mx.FLAG_SHIFT == mx.FLAG_POS_INF | mx.FLAG_NEG_INF
    assert mx.to_bf16(raw) == mx.BF16_NAN

    # the same two infinities in one word
    weights = [mx.pack_word(mx.E5M2, [0x7C, 0xFC] + [0] * 6)]
    activations = [mx.pack_word(mx.E5M2, [0x3C, 0x3C] + [0] * 6)]
    assert mx.to_bf16(mx.lane_row(mx.E5M2, weights, [127], activations, [127])) == mx.BF16_NAN


def test_flags_are_sticky_over_the_row():
    # the infinity in word 0 must survive seven finite words after it
    count = 8
    weights = [mx.pack_word(mx.E5M2, [0x7C] + [0] * (count - 1))] + [mx.pack_word(mx.E5M2, [0x3C] * count)] * 7
    activations = [mx.pack_word(mx.E5M2, [0x3C] * count)] * 8
    raw = mx.lane_row(mx.E5M2, weights, [127, 127], activations, [127, 127])
    assert mx.to_bf16(raw) == mx.BF16_POS_INF

    # the finite part is still summed beside the flag
    assert mx.raw_to_fraction(raw) == 7 * count


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_nan_scale(fmt):
    # a NaN scale on either operand makes its block NaN, even over zero elements
    for weight_scale, act_scale in ((0xFF, 127), (127, 0xFF)):
        for weight_code, act_code in ((ONE[fmt], ONE[fmt]), (0, 0)):
            row = one_word_row(fmt, weight_code, act_code, weight_scale, act_scale)
            assert mx.to_bf16(mx.lane_row(fmt, *row)) == mx.BF16_NAN

    # scale 0xFE is finite, 2^127
    row = one_word_row(fmt, ONE[fmt], ONE[fmt], 0xFE, 127)
    assert mx.to_bf16(mx.lane_row(fmt, *row)) == 0x7F00


def test_nan_scale_only_hits_its_own_block():
    # FP8 two-block row: block 1 scale NaN must flag NaN, block 0 alone must not
    words = [mx.pack_word(mx.E4M3, [0x38] * 8)] * 8
    assert mx.to_bf16(mx.lane_row(mx.E4M3, words, [127, 0xFF], words, [127, 127])) == mx.BF16_NAN
    raw = mx.lane_row(mx.E4M3, words[:4], [127], words[:4], [127])
    assert mx.raw_to_fraction(raw) == 32


@pytest.mark.parametrize("fmt", (mx.E2M3, mx.E3M2, mx.E2M1, mx.INT8, mx.INT4), ids=mx.FORMAT_NAMES.get)
def test_all_ones_codes_are_finite(fmt):
    all_ones = (1 << mx.ELEMENT_BITS[fmt]) - 1
    raw = mx.lane_row(fmt, *one_word_row(fmt, all_ones, ONE[fmt]))
    assert raw >> mx.FLAG_SHIFT == 0
    assert mx.raw_to_fraction(raw) == ref.ocp_value(fmt, all_ones)


def test_fp6_ignores_top_bits():
    words = [mx.pack_word(mx.E2M3, [0x08] * 10)]
    dirty = [words[0] | 0xF << 60]
    clean_raw = mx.lane_row(mx.E2M3, words, [127], words, [127])
    assert mx.lane_row(mx.E2M3, dirty, [127], dirty, [127]) == clean_raw
    assert mx.raw_to_fraction(clean_raw) == 10
