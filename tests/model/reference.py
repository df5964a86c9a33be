# Exact reference arithmetic for the model tests

from bisect import bisect_left
from fractions import Fraction
from functools import lru_cache
import random

from model import mxu_model as mx

# exponent bits, mantissa bits and bias from the OCP MX specification, section 5.3
OCP_LAYOUT = {
    mx.E4M3: (4, 3, 7),
    mx.E5M2: (5, 2, 15),
    mx.E2M3: (2, 3, 1),
    mx.E3M2: (3, 2, 3),
    mx.E2M1: (2, 1, 1),
}

# integer element scaling: MXINT8 is 1.6 fixed point, INT4 is taken as 2.2
INT_STEP = {mx.INT8: Fraction(1, 64), mx.INT4: Fraction(1, 4)}

NAN = "nan"
POS_INF = "+inf"
NEG_INF = "-inf"


@lru_cache(maxsize=None)
def ocp_value(fmt, code):
    """Element value as a Fraction, or NAN, POS_INF, NEG_INF."""
    bits = mx.ELEMENT_BITS[fmt]
    if fmt in INT_STEP:
        integer = code - (1 << bits) if code >> (bits - 1) else code
        return integer * INT_STEP[fmt]

    exponent_bits, mantissa_bits, bias = OCP_LAYOUT[fmt]
    sign = -1 if code >> (bits - 1) else 1
    field = code >> mantissa_bits & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)
    if fmt == mx.E4M3 and field == 15 and mantissa == 7:
        return NAN
    if fmt == mx.E5M2 and field == 31:
        if mantissa:
            return NAN
        return NEG_INF if sign < 0 else POS_INF
    fraction = Fraction(mantissa, 1 << mantissa_bits)
    if field == 0:
        return sign * Fraction(2) ** (1 - bias) * fraction
    return sign * Fraction(2) ** (field - bias) * (1 + fraction)


@lru_cache(maxsize=None)
def power_of_two(exponent):
    return Fraction(2) ** exponent


def slot_code(fmt, words, slot):
    """Element code of a row slot, read straight from the packed words."""
    count = mx.ELEMENTS_PER_WORD[fmt]
    bits = mx.ELEMENT_BITS[fmt]
    return words[slot // count] >> (bits * (slot % count)) & ((1 << bits) - 1)


def slot_products(fmt, weight_words, weight_scales, act_words, act_scales):
    """Exact product of every slot: Fraction or NAN, POS_INF, NEG_INF."""
    products = []
    for slot in range(len(weight_words) * mx.ELEMENTS_PER_WORD[fmt]):
        entry = slot // 32
        weight = ocp_value(fmt, slot_code(fmt, weight_words, slot))
        activation = ocp_value(fmt, slot_code(fmt, act_words, slot))
        if NAN in (weight, activation) or 0xFF in (weight_scales[entry], act_scales[entry]):
            products.append(NAN)
            continue
        infinite = [value for value in (weight, activation) if value in (POS_INF, NEG_INF)]
        if infinite:
            finite = [value for value in (weight, activation) if value not in (POS_INF, NEG_INF)]
            if finite and finite[0] == 0:
                products.append(NAN)
                continue
            negative = sum(value == NEG_INF for value in infinite)
            negative += sum(value < 0 for value in finite)
            products.append(NEG_INF if negative % 2 else POS_INF)
            continue
        products.append(weight * activation * power_of_two(weight_scales[entry] + act_scales[entry] - 254))
    return products


def exact_row(fmt, weight_words, weight_scales, act_words, act_scales):
    """Exact row sum of the finite products, and the set of special products seen."""
    products = slot_products(fmt, weight_words, weight_scales, act_words, act_scales)
    specials = {product for product in products if isinstance(product, str)}
    total = sum((product for product in products if not isinstance(product, str)), Fraction(0))
    return total, specials


def exponent_of(value):
    """Exponent of the leading one of a non-zero Fraction."""
    numerator = abs(value.numerator)
    denominator = value.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    return exponent - 1 if below else exponent


def truncation_bound(fmt, weight_words, weight_scales, act_words, act_scales, final_exponent):
    """Largest error that alignment and accumulator truncation can give a row."""
    products = slot_products(fmt, weight_words, weight_scales, act_words, act_scales)
    per_cycle = mx.PRODUCTS_PER_CYCLE[fmt]
    cycles = len(products) // per_cycle
    bound = Fraction(0)
    for cycle in range(cycles):
        finite = [product for product in products[cycle * per_cycle:(cycle + 1) * per_cycle]
                  if not isinstance(product, str) and product != 0]

        # the lane sum's LSB lies 8 bits under the largest product's LSB, never above its leading one
        if finite:
            leading = max(exponent_of(product) for product in finite)
            bound += len(finite) * Fraction(2) ** (leading - 8)
    bound += (cycles - 1) * Fraction(2) ** final_exponent
    return bound


def product_exponent_span(fmt, weight_words, weight_scales, act_words, act_scales):
    """Spread of the LSB exponents of the non-zero finite products of a row."""
    exponents = []
    for slot in range(len(weight_words) * mx.ELEMENTS_PER_WORD[fmt]):
        entry = slot // 32
        weight = mx.decode(fmt, slot_code(fmt, weight_words, slot))
        activation = mx.decode(fmt, slot_code(fmt, act_words, slot))
        if weight[1] and activation[1]:
            exponents.append(weight[2] + activation[2] + weight_scales[entry] + act_scales[entry])
    if not exponents:
        return 0
    return max(exponents) - min(exponents)


# BF16 by search over every code

def _bf16_code_value(code):
    field = code >> 7
    mantissa = code & 0x7F
    if field == 0:
        return Fraction(mantissa) * Fraction(2) ** -133
    return Fraction(128 + mantissa) * Fraction(2) ** (field - 134)


BF16_CODES = list(range(0x7F81))
BF16_VALUES = [_bf16_code_value(code) for code in BF16_CODES]


def nearest_bf16(value):
    """BF16 code nearest a Fraction, ties to the even code, 2^128 and above to infinity."""
    sign = 0x8000 if value < 0 else 0
    if value == 0:
        return 0
    magnitude = abs(value)
    if magnitude >= BF16_VALUES[-1]:
        return sign | 0x7F80
    index = bisect_left(BF16_VALUES, magnitude)
    if BF16_VALUES[index] == magnitude:
        return sign | index
    below, above = index - 1, index
    distance_below = magnitude - BF16_VALUES[below]
    distance_above = BF16_VALUES[above] - magnitude
    if distance_below < distance_above or (distance_below == distance_above and below % 2 == 0):
        return sign | below
    return sign | above


def expected_bf16(total, specials):
    """BF16 code of an exact row result."""
    if NAN in specials or {POS_INF, NEG_INF} <= specials:
        return 0x7FC0
    if POS_INF in specials:
        return 0x7F80
    if NEG_INF in specials:
        return 0xFF80
    return nearest_bf16(total)


# random data

def finite_codes(fmt):
    """Every element code that decodes to a finite value."""
    return [code for code in range(1 << mx.ELEMENT_BITS[fmt])
            if not isinstance(ocp_value(fmt, code), str)]


def random_row(generator, fmt, k, codes=None, scales=(120, 134)):
    """Random weight and activation words and scales of one row."""
    codes = codes or finite_codes(fmt)
    count = mx.ELEMENTS_PER_WORD[fmt]
    entries = mx.entries_per_row(fmt, k)
    weight_words = [mx.pack_word(fmt, [generator.choice(codes) for _ in range(count)]) for _ in range(k)]
    act_words = [mx.pack_word(fmt, [generator.choice(codes) for _ in range(count)]) for _ in range(k)]
    weight_scales = [generator.randint(*scales) for _ in range(entries)]
    act_scales = [generator.randint(*scales) for _ in range(entries)]
    return weight_words, weight_scales, act_words, act_scales


def new_generator(seed):
    return random.Random(seed)
