# MXU reference model

from collections import namedtuple
from fractions import Fraction
from functools import lru_cache
import math

# format codes
E4M3 = 0
E5M2 = 1
E2M3 = 2
E3M2 = 3
E2M1 = 4
INT8 = 5
INT4 = 6

FORMATS = (E4M3, E5M2, E2M3, E3M2, E2M1, INT8, INT4)
FORMAT_NAMES = {
    E4M3: "E4M3",
    E5M2: "E5M2",
    E2M3: "E2M3",
    E3M2: "E3M2",
    E2M1: "E2M1",
    INT8: "INT8",
    INT4: "INT4",
}
FLOAT_FORMATS = (E4M3, E5M2, E2M3, E3M2, E2M1)

ELEMENT_BITS = {E4M3: 8, E5M2: 8, E2M3: 6, E3M2: 6, E2M1: 4, INT8: 8, INT4: 4}
ELEMENTS_PER_WORD = {E4M3: 8, E5M2: 8, E2M3: 10, E3M2: 10, E2M1: 16, INT8: 8, INT4: 16}
PRODUCTS_PER_CYCLE = {E4M3: 8, E5M2: 8, E2M3: 10, E3M2: 10, E2M1: 16, INT8: 4, INT4: 16}
TERMS_PER_WORD = {fmt: ELEMENTS_PER_WORD[fmt] // PRODUCTS_PER_CYCLE[fmt] for fmt in FORMATS}

# exponent and mantissa widths and bias of the float formats
FLOAT_LAYOUT = {E4M3: (4, 3, 7), E5M2: (5, 2, 15), E2M3: (2, 3, 1), E3M2: (3, 2, 3), E2M1: (2, 1, 1)}

# fixed exponent of the integer formats
INT_EXPONENT = {INT8: -6, INT4: -2}

# block and store sizes
BLOCK_ELEMENTS = 32
BANK_WORDS = 256
SCALE_ENTRIES = 64
BUFFER_WORDS = 256
TILES = 4
DEFAULT_LANES = 4

# scale encoding
SCALE_BIAS = 127
SCALE_NAN = 0xFF

# datapath widths
GUARD_BITS = 8
FIELD_BITS = 24
NORMAL_BIT = 28
ACC_BITS = 40
EXP_BITS = 12
ZERO_EXPONENT = -(1 << (EXP_BITS - 1))

# sticky flags, in raw result order
FLAG_NAN = 1
FLAG_POS_INF = 2
FLAG_NEG_INF = 4
FLAG_SHIFT = 52

# BF16 encodings
BF16_NAN = 0x7FC0
BF16_POS_INF = 0x7F80
BF16_NEG_INF = 0xFF80

Term = namedtuple("Term", "value exponent flags")
ZERO_TERM = Term(0, ZERO_EXPONENT, 0)


# element decoding

def _decode_float(fmt, code):
    exponent_bits, mantissa_bits, bias = FLOAT_LAYOUT[fmt]
    sign = code >> (exponent_bits + mantissa_bits) & 1
    biased = code >> mantissa_bits & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)
    all_ones = (1 << exponent_bits) - 1

    # E4M3 has NaN only, E5M2 infinity and NaN
    if fmt == E4M3 and biased == all_ones and mantissa == (1 << mantissa_bits) - 1:
        return (sign, 0, 0, True, False)
    if fmt == E5M2 and biased == all_ones:
        return (sign, 0, 0, mantissa != 0, mantissa == 0)

    if biased == 0:
        return (sign, mantissa, 1 - bias - mantissa_bits, False, False)
    return (sign, (1 << mantissa_bits) + mantissa, biased - bias - mantissa_bits, False, False)


def _decode_int(fmt, code):
    bits = ELEMENT_BITS[fmt]
    value = code - (1 << bits) if code >> (bits - 1) else code
    return (1 if value < 0 else 0, abs(value), INT_EXPONENT[fmt], False, False)


def _build_decode_table(fmt):
    decoder = _decode_int if fmt in INT_EXPONENT else _decode_float
    return tuple(decoder(fmt, code) for code in range(1 << ELEMENT_BITS[fmt]))


DECODE_TABLE = {fmt: _build_decode_table(fmt) for fmt in FORMATS}


def decode(fmt, code):
    """Element code to (sign, M, E, is_nan, is_inf), value (-1)^sign x M x 2^E."""
    return DECODE_TABLE[fmt][code]


def element_value(fmt, code):
    """Exact value of a finite element as a Fraction, or None for NaN and infinity."""
    sign, magnitude, exponent, is_nan, is_inf = decode(fmt, code)
    if is_nan or is_inf:
        return None
    value = Fraction(magnitude) * Fraction(2) ** exponent
    return -value if sign else value


def scale_value(code):
    """Exact value of an E8M0 scale, or None for NaN."""
    if code == SCALE_NAN:
        return None
    return Fraction(2) ** (code - SCALE_BIAS)


def word_elements(fmt, word):
    """Element codes of a 64-bit word, element 0 first."""
    bits = ELEMENT_BITS[fmt]
    mask = (1 << bits) - 1
    return [word >> (bits * index) & mask for index in range(ELEMENTS_PER_WORD[fmt])]


def pack_word(fmt, codes):
    """64-bit word from element codes, element 0 in the low bits."""
    bits = ELEMENT_BITS[fmt]
    if len(codes) != ELEMENTS_PER_WORD[fmt]:
        raise ValueError("expected %d elements" % ELEMENTS_PER_WORD[fmt])
    word = 0
    for index, code in enumerate(codes):
        word |= (code & ((1 << bits) - 1)) << (bits * index)
    return word


@lru_cache(maxsize=1 << 16)
def _decoded_word(fmt, word):
    table = DECODE_TABLE[fmt]
    return tuple(table[code] for code in word_elements(fmt, word))


# scale layout

def entries_per_row(fmt, k):
    """Scale entries per row, E = ceil(K*n/32)."""
    return -(-k * ELEMENTS_PER_WORD[fmt] // BLOCK_ELEMENTS)


def word_split(fmt, word_index):
    """Low entry, high entry and low-scale element count of a word of a row."""
    count = ELEMENTS_PER_WORD[fmt]
    first_slot = word_index * count
    low = first_slot // BLOCK_ELEMENTS
    high = (first_slot + count - 1) // BLOCK_ELEMENTS
    split = count if low == high else (low + 1) * BLOCK_ELEMENTS - first_slot
    return low, high, split


@lru_cache(maxsize=None)
def _row_splits(fmt, k):
    return tuple(word_split(fmt, index) for index in range(k))


# one cycle of the lane, S2 to S6

def cycle_term(weights, activations, split, weight_low, weight_high, act_low, act_high):
    """Normalized term of one cycle from decoded elements and the word's four scales."""
    flags = 0
    low_nan = weight_low == SCALE_NAN or act_low == SCALE_NAN
    high_nan = weight_high == SCALE_NAN or act_high == SCALE_NAN
    low_exponent = weight_low + act_low - 2 * SCALE_BIAS
    high_exponent = weight_high + act_high - 2 * SCALE_BIAS

    # form products and flag specials
    products = []
    for index, (weight, activation) in enumerate(zip(weights, activations)):
        weight_sign, weight_m, weight_e, weight_nan, weight_inf = weight
        act_sign, act_m, act_e, act_nan, act_inf = activation
        if index < split:
            scale_nan, scale_exponent = low_nan, low_exponent
        else:
            scale_nan, scale_exponent = high_nan, high_exponent
        sign = weight_sign ^ act_sign

        if weight_nan or act_nan or scale_nan:
            flags |= FLAG_NAN
            continue
        if weight_inf or act_inf:
            if (weight_m == 0 and not weight_inf) or (act_m == 0 and not act_inf):
                flags |= FLAG_NAN
            else:
                flags |= FLAG_NEG_INF if sign else FLAG_POS_INF
            continue

        magnitude = weight_m * act_m
        if magnitude:
            products.append((sign, magnitude, weight_e + act_e + scale_exponent))

    if not products:
        return Term(0, ZERO_EXPONENT, flags)

    # align to the largest exponent and add
    largest = max(product[2] for product in products)
    total = 0
    for sign, magnitude, exponent in products:
        aligned = (magnitude << GUARD_BITS) >> (largest - exponent)
        total += -aligned if sign else aligned
    if total == 0:
        return Term(0, ZERO_EXPONENT, flags)

    # normalize the leading one to bit 28
    magnitude = abs(total)
    shift = NORMAL_BIT + 1 - magnitude.bit_length()
    value = magnitude << shift
    return Term(-value if total < 0 else value, largest - GUARD_BITS - shift, flags)


def word_terms(fmt, weight_word, act_word, split, weight_low, weight_high, act_low, act_high):
    """Terms of one word pair: one, or two in INT8 (low four elements, then high four)."""
    weights = _decoded_word(fmt, weight_word)
    activations = _decoded_word(fmt, act_word)
    if TERMS_PER_WORD[fmt] == 1:
        return [cycle_term(weights, activations, split, weight_low, weight_high, act_low, act_high)]

    half = PRODUCTS_PER_CYCLE[fmt]
    return [
        cycle_term(weights[:half], activations[:half], split, weight_low, weight_high, act_low, act_high),
        cycle_term(weights[half:], activations[half:], split - half, weight_low, weight_high, act_low, act_high),
    ]


def lane_terms(fmt, weight_words, weight_scales, act_words, act_scales):
    """Terms of one row in cycle order."""
    k = len(weight_words)
    if len(act_words) != k:
        raise ValueError("weight and activation rows differ in length")
    entries = entries_per_row(fmt, k)
    if len(weight_scales) < entries or len(act_scales) < entries:
        raise ValueError("a row of %d words needs %d scale entries" % (k, entries))

    terms = []
    for index, (low, high, split) in enumerate(_row_splits(fmt, k)):
        terms.extend(word_terms(
            fmt, weight_words[index], act_words[index], split,
            weight_scales[low], weight_scales[high], act_scales[low], act_scales[high]))
    return terms


# accumulator arithmetic

def shift_right(value, amount):
    """Arithmetic right shift, rounding toward minus infinity."""
    return value >> amount


def pack_raw(value, exponent, flags):
    """64-bit raw result word from accumulator value, exponent and flags."""
    if not -(1 << (ACC_BITS - 1)) <= value < (1 << (ACC_BITS - 1)):
        raise OverflowError("accumulator overflow: %d" % value)
    if not ZERO_EXPONENT <= exponent < -ZERO_EXPONENT:
        raise OverflowError("accumulator exponent out of range: %d" % exponent)
    return ((value & ((1 << ACC_BITS) - 1))
            | (exponent & ((1 << EXP_BITS) - 1)) << ACC_BITS
            | flags << FLAG_SHIFT)


def unpack_raw(raw):
    """Raw result word to (value, exponent, flags)."""
    value = raw & ((1 << ACC_BITS) - 1)
    if value >> (ACC_BITS - 1):
        value -= 1 << ACC_BITS
    exponent = raw >> ACC_BITS & ((1 << EXP_BITS) - 1)
    if exponent >> (EXP_BITS - 1):
        exponent -= 1 << EXP_BITS
    return value, exponent, raw >> FLAG_SHIFT & 7


class AccumulatePipeline:
    """S6 output register, S7 accumulator and S8 result register of one lane."""

    def __init__(self):
        self.stage7 = None
        self.acc_value = 0
        self.acc_exponent = ZERO_EXPONENT
        self.acc_flags = 0
        self.result = None

    def next_exponent(self):
        """Exponent the accumulator holds after the add now in S7."""
        if self.stage7 is None:
            return self.acc_exponent
        term, first, _last, _difference = self.stage7
        if first:
            return term.exponent
        return max(self.acc_exponent, term.exponent)

    def clock(self, entering):
        """Advance one cycle. entering is (term, first, last) or None for an idle cycle."""
        output = self.result
        self.result = None

        # S6: difference against the next accumulator exponent
        staged = None
        if entering is not None:
            term, first, last = entering
            staged = (term, first, last, term.exponent - self.next_exponent())

        # S7: shift the smaller side by the registered difference, then add
        if self.stage7 is not None:
            term, first, last, difference = self.stage7
            if first:
                self.acc_value = term.value
                self.acc_exponent = term.exponent
                self.acc_flags = term.flags
            elif difference >= 0:
                self.acc_value = term.value + shift_right(self.acc_value, difference)
                self.acc_exponent = term.exponent
                self.acc_flags |= term.flags
            else:
                self.acc_value = self.acc_value + shift_right(term.value, -difference)
                self.acc_flags |= term.flags
            if last:
                self.result = pack_raw(self.acc_value, self.acc_exponent, self.acc_flags)

        self.stage7 = staged
        return output

    def run(self, stream):
        """Raw results of a cycle stream, flushed at the end."""
        results = []
        for entering in stream:
            output = self.clock(entering)
            if output is not None:
                results.append(output)
        for _ in range(2):
            output = self.clock(None)
            if output is not None:
                results.append(output)
        return results


def row_stream(terms, idle_before=0):
    """Cycle stream of one row: optional idle cycles, then its terms with first and last marks."""
    stream = [None] * idle_before
    last_index = len(terms) - 1
    for index, term in enumerate(terms):
        stream.append((term, index == 0, index == last_index))
    return stream


def accumulate_direct(terms):
    """Row result by aligning accumulator and term to the larger exponent at every add."""
    value, exponent, flags = terms[0]
    for term in terms[1:]:
        frame = max(exponent, term.exponent)
        value = (value >> (frame - exponent)) + (term.value >> (frame - term.exponent))
        exponent = frame
        flags |= term.flags
    return pack_raw(value, exponent, flags)


def lane_row(fmt, weight_words, weight_scales, act_words, act_scales):
    """64-bit raw result of one row, through the lane's accumulate pipeline."""
    terms = lane_terms(fmt, weight_words, weight_scales, act_words, act_scales)
    return AccumulatePipeline().run(row_stream(terms))[0]


# BF16 conversion

def to_bf16(raw):
    """BF16 code of a raw result word."""
    value, exponent, flags = unpack_raw(raw)
    if flags & FLAG_NAN or flags & (FLAG_POS_INF | FLAG_NEG_INF) == FLAG_POS_INF | FLAG_NEG_INF:
        return BF16_NAN
    if flags & FLAG_POS_INF:
        return BF16_POS_INF
    if flags & FLAG_NEG_INF:
        return BF16_NEG_INF
    if value == 0:
        return 0x0000

    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)

    # quantum of 8 significant bits, or the subnormal step 2^-133
    leading = magnitude.bit_length() - 1 + exponent
    quantum = max(leading - 7, -133)

    # round to nearest, ties to even
    shift = quantum - exponent
    if shift <= 0:
        rounded = magnitude << -shift
    else:
        rounded = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1

    if rounded == 0:
        return sign
    if rounded == 1 << 8:
        rounded = 1 << 7
        quantum += 1
    if rounded < 1 << 7:
        return sign | rounded
    biased = quantum + 7 + 127
    if biased >= 255:
        return sign | BF16_POS_INF
    return sign | biased << 7 | (rounded - (1 << 7))


def bf16_to_float(code):
    """Python float of a BF16 code."""
    sign = -1.0 if code & 0x8000 else 1.0
    biased = code >> 7 & 0xFF
    mantissa = code & 0x7F
    if biased == 0xFF:
        return math.nan if mantissa else sign * math.inf
    if biased == 0:
        return sign * math.ldexp(mantissa, -133)
    return sign * math.ldexp(128 + mantissa, biased - 134)


def raw_to_fraction(raw):
    """Exact value of a raw result without flags, as a Fraction."""
    value, exponent, _flags = unpack_raw(raw)
    return Fraction(value) * Fraction(2) ** exponent


def raw_to_float(raw):
    """Python float of a raw result, with NaN and infinities from its flags."""
    value, exponent, flags = unpack_raw(raw)
    if flags & FLAG_NAN or flags & (FLAG_POS_INF | FLAG_NEG_INF) == FLAG_POS_INF | FLAG_NEG_INF:
        return math.nan
    if flags & FLAG_POS_INF:
        return math.inf
    if flags & FLAG_NEG_INF:
        return -math.inf
    return math.ldexp(value, exponent)


# jobs

def check_job(fmt, k, r, v):
    """Raise ValueError for a job that START refuses."""
    if fmt not in FORMATS:
        raise ValueError("format code %d is reserved" % fmt)
    if not 1 <= k <= BANK_WORDS:
        raise ValueError("K = %d outside 1 to %d" % (k, BANK_WORDS))
    if not 1 <= r <= BANK_WORDS:
        raise ValueError("R = %d outside 1 to %d" % (r, BANK_WORDS))
    if not 1 <= v <= 0xFFFF:
        raise ValueError("V = %d outside 1 to 65535" % v)
    if r * k > BANK_WORDS:
        raise ValueError("R x K = %d exceeds the weight bank" % (r * k))
    if r * entries_per_row(fmt, k) > SCALE_ENTRIES:
        raise ValueError("R x E = %d exceeds the scale store" % (r * entries_per_row(fmt, k)))


def pass_cycles(fmt, k):
    """Cycles of one pass, K or 2K in INT8."""
    return k * TERMS_PER_WORD[fmt]


def run_job(fmt, k, r, v, weights, wscales, vectors, lanes=DEFAULT_LANES):
    """Result words of a job in stream order (vector, row, lane), tile t's BF16 in bits 16t+15:16t."""
    check_job(fmt, k, r, v)
    if len(vectors) != v:
        raise ValueError("expected %d vectors, got %d" % (v, len(vectors)))
    entries = entries_per_row(fmt, k)
    idle = max(0, lanes - pass_cycles(fmt, k))

    # every lane runs its passes back to back through one pipeline
    codes = [[None] * lanes for _ in range(TILES)]
    for tile in range(TILES):
        for lane in range(lanes):
            lane_words = weights[tile][lane]
            lane_scales = wscales[tile][lane]
            if len(lane_words) < r * k or len(lane_scales) < r * entries:
                raise ValueError("tile %d lane %d: short weights or scales" % (tile, lane))
            stream = []
            for act_words, act_scales in vectors:
                for row in range(r):
                    terms = lane_terms(
                        fmt,
                        lane_words[row * k:(row + 1) * k],
                        lane_scales[row * entries:(row + 1) * entries],
                        act_words,
                        act_scales)
                    stream.extend(row_stream(terms, idle))
            codes[tile][lane] = [to_bf16(raw) for raw in AccumulatePipeline().run(stream)]

    # one word per (vector, row, lane), tiles side by side
    words = []
    for index in range(v * r):
        for lane in range(lanes):
            word = 0
            for tile in range(TILES):
                word |= codes[tile][lane][index] << (16 * tile)
            words.append(word)
    return words


def buffer_capacity(lanes=DEFAULT_LANES):
    """Result words a buffer takes before it is closed: whole passes of LANES words."""
    return BUFFER_WORDS // lanes * lanes


def result_beats(words, job_ends, lanes=DEFAULT_LANES):
    """128-bit beats of the result stream as (data, last).

    job_ends holds the word count at the end of each job, counted from the
    start of words, so a single job passes [len(words)].
    """
    capacity = buffer_capacity(lanes)
    beats = []
    start = 0
    for end in job_ends:
        if not start < end <= len(words):
            raise ValueError("job ends must rise within the word list")

        # a buffer closes when full or at the job's end
        for buffer_start in range(start, end, capacity):
            buffer = list(words[buffer_start:min(buffer_start + capacity, end)])
            if len(buffer) % 2:
                buffer.append(0)
            for index in range(0, len(buffer), 2):
                beats.append([buffer[index] | buffer[index + 1] << 64, False])
        beats[-1][1] = True
        start = end
    if start != len(words):
        raise ValueError("words after the last job end")
    return [tuple(beat) for beat in beats]
