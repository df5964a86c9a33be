# Accumulate pipeline against the direct rule and exact sums

from fractions import Fraction
import itertools

import pytest

from model import mxu_model as mx
import reference as ref


class StaleDifference(mx.AccumulatePipeline):
    """Faulty S6 that compares against the accumulator register alone."""

    def next_exponent(self):
        return self.acc_exponent


def power_codes(fmt):
    """Exponent to element code for every positive power of two a format holds."""
    powers = {}
    for code in ref.finite_codes(fmt):
        value = ref.ocp_value(fmt, code)
        if value > 0 and value.numerator & (value.numerator - 1) == 0:
            powers[ref.exponent_of(value)] = code
    return powers


def product_pair(fmt, exponent):
    """Weight and activation codes whose product is 2^exponent, or None."""
    powers = power_codes(fmt)
    for weight_exponent, weight_code in sorted(powers.items()):
        if exponent - weight_exponent in powers:
            return weight_code, powers[exponent - weight_exponent]
    return None


def power_row(fmt, exponents):
    """A row whose consecutive terms are single products of 2^e for the given exponents.

    Each product sits in element 0 of its word. Block scales lift the exponents
    where the format's elements alone cannot reach them.
    """
    count = mx.ELEMENTS_PER_WORD[fmt]
    per_word = mx.TERMS_PER_WORD[fmt]
    words_needed = -(-len(exponents) // per_word)
    for first_word in range(0, 64):
        k = first_word + words_needed
        entries = mx.entries_per_row(fmt, k)
        places = [(first_word + index // per_word, index % per_word) for index in range(len(exponents))]
        touched = sorted({word * count // 32 for word, _half in places})
        for chosen in itertools.product(range(0, 9), repeat=len(touched)):
            lifts = [0] * entries
            for entry, lift in zip(touched, chosen):
                lifts[entry] = lift
            pairs = [product_pair(fmt, exponent - lifts[word * count // 32])
                     for exponent, (word, _half) in zip(exponents, places)]
            if None in pairs:
                continue
            weight_words = [[0] * count for _ in range(k)]
            act_words = [[0] * count for _ in range(k)]
            for (word, half), (weight_code, act_code) in zip(places, pairs):
                position = half * mx.PRODUCTS_PER_CYCLE[fmt]
                weight_words[word][position] = weight_code
                act_words[word][position] = act_code
            return ([mx.pack_word(fmt, codes) for codes in weight_words],
                    [127 + lift for lift in lifts],
                    [mx.pack_word(fmt, codes) for codes in act_words],
                    [127] * entries)
    raise AssertionError("no row found for %s" % exponents)


def nonzero_terms(terms):
    return [term for term in terms if term.value]


EXPONENT_PATTERNS = [(0, 8, 4), (8, 0, 4), (4, 0, 8), (0, 4, 8), (8, 4, 0)]


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_rise_then_fall_within_a_row(fmt):
    row = power_row(fmt, (0, 8, 4))
    terms = mx.lane_terms(fmt, *row)
    exponents = [term.exponent + mx.NORMAL_BIT for term in nonzero_terms(terms)]
    print(mx.FORMAT_NAMES[fmt], "term exponents", exponents)
    assert exponents == [0, 8, 4]

    # 1 + 256 + 16 through the pipeline, the direct rule and exact arithmetic
    raw = mx.lane_row(fmt, *row)
    assert mx.raw_to_fraction(raw) == 273
    assert mx.accumulate_direct(terms) == raw
    assert ref.exact_row(fmt, *row)[0] == 273
    assert mx.to_bf16(raw) == ref.nearest_bf16(Fraction(273))


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_stale_difference_is_caught(fmt):
    # the faulty S6 loses the row sum after a reset and after any earlier row
    row = power_row(fmt, (0, 8, 4))
    stream = mx.row_stream(mx.lane_terms(fmt, *row))
    after_reset = mx.raw_to_fraction(StaleDifference().run(stream)[0])
    after_row = mx.raw_to_fraction(StaleDifference().run(stream + stream)[1])
    print(mx.FORMAT_NAMES[fmt], "faulty pipeline gives", float(after_reset), float(after_row))
    assert after_reset == 17
    assert after_row != 273


@pytest.mark.parametrize("fmt", mx.FORMATS, ids=mx.FORMAT_NAMES.get)
def test_rows_back_to_back(fmt):
    # one pipeline runs every pattern in turn, so each row start follows a row of another shape
    rows = [power_row(fmt, pattern) for pattern in EXPONENT_PATTERNS]
    stream = []
    for row in rows:
        stream.extend(mx.row_stream(mx.lane_terms(fmt, *row)))
    results = mx.AccumulatePipeline().run(stream)
    assert len(results) == len(rows)
    for pattern, row, raw in zip(EXPONENT_PATTERNS, rows, results):
        expected = sum(Fraction(2) ** exponent for exponent in pattern)
        print(mx.FORMAT_NAMES[fmt], pattern, float(mx.raw_to_fraction(raw)))
        assert mx.raw_to_fraction(raw) == expected
        assert raw == mx.lane_row(fmt, *row)


def random_terms(generator, length):
    """Normalized terms with random signs, exponents over a wide range, and zeros."""
    terms = []
    for _ in range(length):
        if generator.random() < 0.15:
            terms.append(mx.ZERO_TERM._replace(flags=generator.choice((0, 0, 0, 1, 2, 4))))
            continue
        magnitude = generator.randrange(1 << 28, 1 << 29)
        value = -magnitude if generator.random() < 0.5 else magnitude
        terms.append(mx.Term(value, generator.randint(-330, 260), 0))
    return terms


def test_pipeline_matches_direct_rule():
    generator = ref.new_generator(3)
    rows = [random_terms(generator, generator.randint(1, 40)) for _ in range(3000)]

    # back to back, and again with idle cycles before each row
    for idle in (0, 1, 3):
        stream = []
        for terms in rows:
            stream.extend(mx.row_stream(terms, generator.randint(0, idle)))
        results = mx.AccumulatePipeline().run(stream)
        assert results == [mx.accumulate_direct(terms) for terms in rows]
    print("rows compared:", len(rows))


def test_direct_rule_catches_a_wrong_pipeline():
    generator = ref.new_generator(4)
    rows = [random_terms(generator, 12) for _ in range(200)]
    stream = [cycle for terms in rows for cycle in mx.row_stream(terms)]
    wrong = StaleDifference().run(stream)
    mismatches = sum(raw != mx.accumulate_direct(terms) for raw, terms in zip(wrong, rows))
    print("faulty pipeline mismatches:", mismatches, "of", len(rows))
    assert mismatches > len(rows) // 4


def test_zero_terms_leave_the_accumulator_alone():
    one = mx.Term(1 << 28, -28, 0)
    rows = [
        [mx.ZERO_TERM, one, mx.ZERO_TERM],
        [mx.ZERO_TERM, mx.ZERO_TERM],
        [one, mx.ZERO_TERM, mx.ZERO_TERM, one],
    ]
    results = mx.AccumulatePipeline().run([cycle for terms in rows for cycle in mx.row_stream(terms)])
    assert [mx.raw_to_fraction(raw) for raw in results] == [1, 0, 2]
    assert mx.unpack_raw(results[1]) == (0, mx.ZERO_EXPONENT, 0)
    assert mx.to_bf16(results[1]) == 0x0000


def test_truncation_between_cycles_rounds_down():
    # FP8 row of five words: word 3 in block 0 gives 1.0, word 4 in block 1 gives -2^-40
    zeros = [0] * 7
    weights = [0, 0, 0, mx.pack_word(mx.E4M3, [0x38] + zeros), mx.pack_word(mx.E4M3, [0xB8] + zeros)]
    activations = [0, 0, 0] + [mx.pack_word(mx.E4M3, [0x38] + zeros)] * 2
    raw = mx.lane_row(mx.E4M3, weights, [127, 127], activations, [127, 87])
    exact, _ = ref.exact_row(mx.E4M3, weights, [127, 127], activations, [127, 87])

    # the arithmetic shift leaves -1 in the accumulator's LSB
    assert exact == 1 - Fraction(1, 2 ** 40)
    assert mx.raw_to_fraction(raw) == 1 - Fraction(1, 2 ** 28)
    assert mx.to_bf16(raw) == ref.nearest_bf16(exact) == 0x3F80

    # a positive term that small vanishes
    weights[4] = mx.pack_word(mx.E4M3, [0x38] + zeros)
    raw = mx.lane_row(mx.E4M3, weights, [127, 127], activations, [127, 87])
    assert mx.raw_to_fraction(raw) == 1


def test_truncation_within_a_cycle_rounds_toward_zero():
    # 1.0 and -2^-18 in one word: the small product falls below the 8 guard bits
    weights = [mx.pack_word(mx.E4M3, [0x38, 0x81] + [0] * 6)]
    activations = [mx.pack_word(mx.E4M3, [0x38, 0x01] + [0] * 6)]
    raw = mx.lane_row(mx.E4M3, weights, [127], activations, [127])
    assert ref.exact_row(mx.E4M3, weights, [127], activations, [127])[0] == 1 - Fraction(1, 2 ** 18)
    assert mx.raw_to_fraction(raw) == 1

    # 16 x 16 with 1.125 x 1.125 (M = 81, eight bits lower) is kept whole by the guard bits
    weights = [mx.pack_word(mx.E4M3, [0x58, 0x39] + [0] * 6)]
    activations = [mx.pack_word(mx.E4M3, [0x58, 0x39] + [0] * 6)]
    raw = mx.lane_row(mx.E4M3, weights, [127], activations, [127])
    assert mx.raw_to_fraction(raw) == 256 + Fraction(81, 64)

    # one bit further down it loses its last bit
    activations = [mx.pack_word(mx.E4M3, [0x58, 0x31] + [0] * 6)]
    raw = mx.lane_row(mx.E4M3, weights, [127], activations, [127])
    assert ref.exact_row(mx.E4M3, weights, [127], activations, [127])[0] == 256 + Fraction(81, 128)
    assert mx.raw_to_fraction(raw) == 256 + Fraction(80, 128)


def test_longest_row_does_not_overflow():
    # INT8, K = 256: 512 terms of -2 x -2 x 4 products each, the largest magnitude
    words = [mx.pack_word(mx.INT8, [0x80] * 8)] * 256
    raw = mx.lane_row(mx.INT8, words, [127] * 64, words, [127] * 64)
    assert mx.raw_to_fraction(raw) == 2048 * 4
