# BF16 conversion of raw results

from fractions import Fraction
import math

import pytest

from model import mxu_model as mx
import reference as ref


def raw(value, exponent, flags=0):
    return mx.pack_raw(value, exponent, flags)


@pytest.mark.parametrize("value, exponent, code", [
    (385, 0, 0x43C0),           # 384.5 halfway, rounds down to even 384
    (387, 0, 0x43C2),           # 387 halfway between 386 and 388, rounds up to even 388
    (386, 0, 0x43C1),           # exact
    (0x181 << 20, -20, 0x43C0), # the same tie seen through a wider accumulator
    ((0x181 << 20) + 1, -20, 0x43C1),   # just above the tie
    (1, 0, 0x3F80),
    (-1, 0, 0xBF80),
    (3, -1, 0x3FC0),
])
def test_round_to_nearest_even(value, exponent, code):
    assert mx.to_bf16(raw(value, exponent)) == code
    assert ref.nearest_bf16(Fraction(value) * Fraction(2) ** exponent) == code


@pytest.mark.parametrize("value, exponent, code", [
    (511, 119, 0x7F80),         # halfway between the largest finite value and 2^128: infinity
    (1021, 118, 0x7F7F),        # below that halfway point: the largest finite value
    (255, 120, 0x7F7F),         # the largest finite value exactly
    (1, 128, 0x7F80),
    ((1 << 39) - 1, 100, 0x7F80),
    (-(1 << 39), 100, 0xFF80),
    (-511, 119, 0xFF80),
])
def test_overflow_to_infinity(value, exponent, code):
    assert mx.to_bf16(raw(value, exponent)) == code


@pytest.mark.parametrize("value, exponent, code", [
    (1, -126, 0x0080),          # smallest normal
    (1, -130, 0x0008),
    (1, -133, 0x0001),          # smallest subnormal
    (1, -134, 0x0000),          # halfway to the smallest subnormal, ties to zero
    (3, -135, 0x0001),          # above halfway
    (255, -134, 0x0080),        # 127.5 steps rounds to even 128, the smallest normal
    (253, -134, 0x007E),        # 126.5 steps rounds to even 126
    (-1, -140, 0x8000),         # negative tiny value gives negative zero
    (-1, -134, 0x8000),
    (-3, -135, 0x8001),
    (-(1 << 39), -300, 0x8000),
])
def test_subnormals_and_signed_zero(value, exponent, code):
    assert mx.to_bf16(raw(value, exponent)) == code
    assert ref.nearest_bf16(Fraction(value) * Fraction(2) ** exponent) == code


def test_zero_and_flags():
    assert mx.to_bf16(raw(0, 0)) == 0x0000
    assert mx.to_bf16(raw(0, mx.ZERO_EXPONENT)) == 0x0000

    # NaN wins, then both infinities give NaN, then the signed infinity, whatever the sum
    assert mx.to_bf16(raw(5, 3, mx.FLAG_NAN)) == 0x7FC0
    assert mx.to_bf16(raw(5, 3, mx.FLAG_NAN | mx.FLAG_POS_INF)) == 0x7FC0
    assert mx.to_bf16(raw(-5, 3, mx.FLAG_POS_INF | mx.FLAG_NEG_INF)) == 0x7FC0
    assert mx.to_bf16(raw(-5, 3, mx.FLAG_POS_INF)) == 0x7F80
    assert mx.to_bf16(raw(5, 3, mx.FLAG_NEG_INF)) == 0xFF80


def test_random_raw_words_against_exact_rounding():
    generator = ref.new_generator(7)
    count = 0
    for _ in range(20000):
        width = generator.randint(1, 39)
        value = generator.randrange(1, 1 << width) * generator.choice((1, -1))
        exponent = generator.randint(-190, 120)
        expected = ref.nearest_bf16(Fraction(value) * Fraction(2) ** exponent)
        assert mx.to_bf16(raw(value, exponent)) == expected, (value, exponent)
        count += 1
    print("raw words converted:", count)


def test_ties_away_would_be_caught():
    # a converter that rounds halfway cases up differs from the model on a plain tie
    tie = Fraction(385)
    ties_away = ref.nearest_bf16(tie + Fraction(1, 1 << 20))
    assert mx.to_bf16(raw(385, 0)) != ties_away


def test_bf16_to_float_every_code():
    for code in range(0x10000):
        number = mx.bf16_to_float(code)
        field = code >> 7 & 0xFF
        if field == 0xFF:
            assert math.isnan(number) if code & 0x7F else math.isinf(number)
            continue
        magnitude = ref.BF16_VALUES[code & 0x7FFF]
        assert Fraction(number) == (-magnitude if code & 0x8000 else magnitude), hex(code)


def test_raw_to_float():
    assert mx.raw_to_float(raw(-3, -2)) == -0.75
    assert math.isnan(mx.raw_to_float(raw(1, 0, mx.FLAG_POS_INF | mx.FLAG_NEG_INF)))
    assert mx.raw_to_float(raw(1, 0, mx.FLAG_NEG_INF)) == -math.inf
    assert mx.raw_to_fraction(raw(-3, -2)) == Fraction(-3, 4)
    assert mx.unpack_raw(raw(-5, -2048, 7)) == (-5, -2048, 7)
    with pytest.raises(OverflowError):
        raw(1 << 39, 0)
