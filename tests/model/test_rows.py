# Rows, scale blocks and exact sums

from fractions import Fraction

import pytest

from model import mxu_model as mx
import reference as ref


def test_entries_and_splits():
    assert [mx.entries_per_row(mx.E4M3, k) for k in (1, 4, 5, 32)] == [1, 1, 2, 8]
    assert [mx.entries_per_row(mx.E2M3, k) for k in (1, 3, 4, 32)] == [1, 1, 2, 10]
    assert [mx.entries_per_row(mx.E2M1, k) for k in (1, 2, 3, 32)] == [1, 1, 2, 16]
    assert [mx.entries_per_row(mx.INT8, k) for k in (4, 256)] == [1, 64]

    # FP6 words straddle at slots 32, 64, 96 and so on
    assert [mx.word_split(mx.E3M2, word) for word in range(8)] == [
        (0, 0, 10), (0, 0, 10), (0, 0, 10), (0, 1, 2),
        (1, 1, 10), (1, 1, 10), (1, 2, 4), (2, 2, 10)]

    # every slot of a long row lands in entry floor(slot / 32)
    for fmt in mx.FORMATS:
        count = mx.ELEMENTS_PER_WORD[fmt]
        for word in range(256):
            low, high, split = mx.word_split(fmt, word)
            for element in range(count):
                slot = word * count + element
                assert (low if element < split else high) == slot // 32, (fmt, word, element)


def test_zero_products_under_a_huge_scale():
    # block 0 sums to 1.0 at scale 2^0, block 1 has zero weights and activation scale 2^60
    zeros = [0] * 7
    half = mx.pack_word(mx.E4M3, [0x30] + zeros)
    one = mx.pack_word(mx.E4M3, [0x38] * 8)
    weights = [half, half, 0, 0, 0, 0, 0, 0]
    activations = [mx.pack_word(mx.E4M3, [0x38] + zeros)] * 4 + [one] * 4
    raw = mx.lane_row(mx.E4M3, weights, [127, 127], activations, [127, 187])
    print("raw", hex(raw), "value", mx.raw_to_float(raw))
    assert mx.raw_to_fraction(raw) == 1
    assert mx.to_bf16(raw) == 0x3F80


def test_cancelling_products_under_a_huge_scale():
    # block 1 holds +1 and -1 under activation scale 2^60: its lane sum is zero and must not raise the exponent
    zeros = [0] * 6
    one = mx.pack_word(mx.E4M3, [0x38] * 8)
    weights = [one, 0, 0, 0, mx.pack_word(mx.E4M3, [0x38, 0xB8] + zeros), 0, 0, 0]
    activations = [mx.pack_word(mx.E4M3, [0x38] + [0] * 7), 0, 0, 0, one, 0, 0, 0]
    terms = mx.lane_terms(mx.E4M3, weights, [127, 127], activations, [127, 187])
    assert terms[4] == mx.ZERO_TERM
    raw = mx.lane_row(mx.E4M3, weights, [127, 127], activations, [127, 187])
    assert mx.raw_to_fraction(raw) == 1


def test_zero_products_in_a_straddling_word():
    # FP6 word 3: slots 30 and 31 hold 1.0 x 1.0 in block 0, slots 32 to 39 zero weights under 2^60
    one = 0x08
    weights = [0, 0, 0, mx.pack_word(mx.E2M3, [one, one] + [0] * 8)]
    activations = [0, 0, 0, mx.pack_word(mx.E2M3, [one] * 10)]
    raw = mx.lane_row(mx.E2M3, weights, [127, 127], activations, [127, 187])
    assert mx.raw_to_fraction(raw) == 2


def test_straddling_word_uses_both_scales():
    # FP6 E3M2 word 3: 1.0 x 1.0 in slot 30 under 2^-3, and in slot 32 under 2^5
    assert mx.word_split(mx.E3M2, 3) == (0, 1, 2)
    weights = [0, 0, 0, mx.pack_word(mx.E3M2, [0x0C, 0, 0x0C] + [0] * 7)]
    activations = [0, 0, 0, mx.pack_word(mx.E3M2, [0x0C, 0, 0x0C] + [0] * 7)]
    raw = mx.lane_row(mx.E3M2, weights, [124, 132], activations, [127, 127])
    assert mx.raw_to_fraction(raw) == Fraction(1, 8) + 32

    # random narrow elements with scales 2^-3 and 2^1 on the two blocks, exact
    generator = ref.new_generator(11)
    narrow = [code for code in ref.finite_codes(mx.E3M2) if (code >> 2 & 7) in (3, 4) or code & 0x1F == 0]
    for _ in range(200):
        weights = [mx.pack_word(mx.E3M2, [generator.choice(narrow) for _ in range(10)]) for _ in range(4)]
        activations = [mx.pack_word(mx.E3M2, [generator.choice(narrow) for _ in range(10)]) for _ in range(4)]
        row = (weights, [124, 128], activations, [127, 127])
        assert ref.product_exponent_span(mx.E3M2, *row) <= 8
        total, _ = ref.exact_row(mx.E3M2, *row)
        assert mx.raw_to_fraction(mx.lane_row(mx.E3M2, *row)) == total


def test_fp6_rows_with_padding():
    # K = 4 holds 40 slots, 36 used and 4 zero padding, in 2 entries; row 1 starts its own entries
    fmt = mx.E2M3
    k, rows = 4, 2
    generator = ref.new_generator(5)
    codes = ref.finite_codes(fmt)
    weight_words, act_words = [], []
    for _ in range(rows):
        elements = [generator.choice(codes) for _ in range(36)] + [0] * 4
        weight_words += [mx.pack_word(fmt, elements[10 * word:10 * word + 10]) for word in range(k)]
    elements = [generator.choice(codes) for _ in range(36)] + [0] * 4
    act_words = [mx.pack_word(fmt, elements[10 * word:10 * word + 10]) for word in range(k)]
    weight_scales = [121, 125, 129, 133]
    act_scales = [126, 130]
    assert mx.entries_per_row(fmt, k) == 2

    # compare every row of every lane of a job with its exact sum
    weights = [[weight_words] * 4 for _ in range(4)]
    wscales = [[weight_scales] * 4 for _ in range(4)]
    words = mx.run_job(fmt, k, rows, 1, weights, wscales, [(act_words, act_scales)])
    for row in range(rows):
        total, _ = ref.exact_row(fmt, weight_words[row * k:(row + 1) * k], weight_scales[2 * row:2 * row + 2],
                                 act_words, act_scales)
        print("row", row, "exact", float(total))
        for lane in range(4):
            assert words[row * 4 + lane] == ref.nearest_bf16(total) * 0x0001000100010001

    # row 1 read with entries 1 and 2, as if slots ran on across rows, gives another value
    wrong, _ = ref.exact_row(fmt, weight_words[k:], weight_scales[1:3], act_words, act_scales)
    right, _ = ref.exact_row(fmt, weight_words[k:], weight_scales[2:4], act_words, act_scales)
    assert ref.nearest_bf16(wrong) != ref.nearest_bf16(right)


def test_int8_takes_two_cycles_a_word():
    fmt = mx.INT8
    assert mx.pass_cycles(fmt, 8) == 16
    elements = [1, 2, 3, 4, 0x80, 0x7F, 0xFF, 0x40]
    weights = [mx.pack_word(fmt, elements)] * 8
    activations = [mx.pack_word(fmt, [0x40] * 8)] * 8
    terms = mx.lane_terms(fmt, weights, [127, 127], activations, [127, 127])
    assert len(terms) == 16

    # low half 1+2+3+4, high half -128+127-1+64, each times 2^-6 for the element and 1.0
    low = Fraction(10, 64)
    high = Fraction(62, 64)
    assert [Fraction(term.value) * Fraction(2) ** term.exponent for term in terms[:2]] == [low, high]
    raw = mx.lane_row(fmt, weights, [127, 127], activations, [127, 127])
    assert mx.raw_to_fraction(raw) == 8 * (low + high)
    assert mx.raw_to_fraction(raw) == ref.exact_row(fmt, weights, [127, 127], activations, [127, 127])[0]


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_exact_where_truncation_cannot_act(fmt):
    # products within 8 bits of each other: alignment and accumulation both stay exact
    generator = ref.new_generator(20 + fmt)
    codes = ref.finite_codes(fmt)
    exponents = {code: mx.decode(fmt, code)[2] for code in codes}
    centre = sorted(exponents.values())[len(codes) // 2]
    narrow = [code for code in codes if centre - 1 <= exponents[code] <= centre + 1 or mx.decode(fmt, code)[1] == 0]
    checked = 0
    for _ in range(150):
        k = generator.randint(1, 12)
        row = ref.random_row(generator, fmt, k, narrow, (126, 128))
        assert ref.product_exponent_span(fmt, *row) <= 8
        total, specials = ref.exact_row(fmt, *row)
        raw = mx.lane_row(fmt, *row)
        assert not specials
        assert mx.raw_to_fraction(raw) == total
        assert mx.to_bf16(raw) == ref.nearest_bf16(total)
        checked += 1
    print(mx.FORMAT_NAMES[fmt], "exact rows:", checked)


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_truncation_stays_within_its_bound(fmt):
    # full code range and scales 2^-7 to 2^7: truncation acts, but never beyond the bound
    generator = ref.new_generator(40 + fmt)
    truncated = 0
    for _ in range(150):
        k = generator.randint(1, 12)
        row = ref.random_row(generator, fmt, k)
        total, _ = ref.exact_row(fmt, *row)
        raw = mx.lane_row(fmt, *row)
        error = abs(mx.raw_to_fraction(raw) - total)
        assert error <= ref.truncation_bound(fmt, *row, mx.unpack_raw(raw)[1])
        truncated += error != 0
    print(mx.FORMAT_NAMES[fmt], "rows with truncation:", truncated, "of 150")
    if fmt in (mx.E4M3, mx.E5M2, mx.E3M2, mx.INT8):
        assert truncated > 0
