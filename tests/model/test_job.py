# Jobs, result words and the result stream

import time

import pytest

from model import mxu_model as mx
import reference as ref


def random_job(generator, fmt, k, r, v, lanes=4, scales=(120, 134)):
    codes = ref.finite_codes(fmt)
    count = mx.ELEMENTS_PER_WORD[fmt]
    entries = mx.entries_per_row(fmt, k)

    def word():
        return mx.pack_word(fmt, [generator.choice(codes) for _ in range(count)])

    weights = [[[word() for _ in range(r * k)] for _ in range(lanes)] for _ in range(4)]
    wscales = [[[generator.randint(*scales) for _ in range(r * entries)] for _ in range(lanes)] for _ in range(4)]
    vectors = [([word() for _ in range(k)], [generator.randint(*scales) for _ in range(entries)]) for _ in range(v)]
    return weights, wscales, vectors


@pytest.mark.parametrize("fmt, k, r, v, lanes", [
    (mx.E4M3, 2, 3, 2, 4),
    (mx.E5M2, 1, 5, 2, 4),
    (mx.E2M3, 4, 2, 2, 3),
    (mx.E3M2, 7, 3, 1, 5),
    (mx.E2M1, 3, 4, 2, 4),
    (mx.INT8, 1, 6, 2, 4),
    (mx.INT4, 5, 2, 3, 4),
])
def test_word_order_and_tile_fields(fmt, k, r, v, lanes):
    generator = ref.new_generator(100 + fmt)
    weights, wscales, vectors = random_job(generator, fmt, k, r, v, lanes)
    words = mx.run_job(fmt, k, r, v, weights, wscales, vectors, lanes)
    assert len(words) == v * r * lanes
    entries = mx.entries_per_row(fmt, k)

    # word (vector, row, lane) holds tile t in bits 16t+15:16t
    index = 0
    for act_words, act_scales in vectors:
        for row in range(r):
            for lane in range(lanes):
                for tile in range(4):
                    raw = mx.lane_row(fmt,
                                      weights[tile][lane][row * k:(row + 1) * k],
                                      wscales[tile][lane][row * entries:(row + 1) * entries],
                                      act_words, act_scales)
                    assert words[index] >> (16 * tile) & 0xFFFF == mx.to_bf16(raw)
                index += 1
    print(mx.FORMAT_NAMES[fmt], "result words checked:", index)


def test_job_bounds():
    mx.check_job(mx.E4M3, 4, 64, 1)
    mx.check_job(mx.E2M1, 2, 64, 1)
    for fmt, k, r, v in [
        (mx.E4M3, 0, 1, 1),
        (mx.E4M3, 257, 1, 1),
        (mx.E4M3, 4, 0, 1),
        (mx.E4M3, 1, 1, 0),
        (mx.E4M3, 5, 33, 1),    # R x E = 66
        (mx.E2M3, 4, 33, 1),    # R x E = 66
        (mx.E2M1, 3, 33, 1),    # R x E = 66
        (mx.E4M3, 8, 33, 1),    # R x K = 264
        (7, 1, 1, 1),
    ]:
        with pytest.raises(ValueError):
            mx.check_job(fmt, k, r, v)


def pairs(words):
    padded = list(words) + [0] * (len(words) % 2)
    return [padded[index] | padded[index + 1] << 64 for index in range(0, len(padded), 2)]


def test_job_larger_than_one_result_buffer():
    # FP8, K = 4, R = 64, V = 3: 768 words over three full buffers
    generator = ref.new_generator(9)
    weights, wscales, vectors = random_job(generator, mx.E4M3, 4, 64, 3, scales=(124, 130))
    words = mx.run_job(mx.E4M3, 4, 64, 3, weights, wscales, vectors)
    assert len(words) == 768
    beats = mx.result_beats(words, [len(words)])
    assert len(beats) == 384
    assert [data for data, _last in beats] == pairs(words)
    assert [index for index, (_data, last) in enumerate(beats) if last] == [383]


def test_odd_buffers_are_padded():
    # LANES = 3: a buffer closes at 85 passes (255 words), so each close pads one zero word
    words = list(range(1, 385))
    beats = mx.result_beats(words, [384], lanes=3)
    assert mx.buffer_capacity(3) == 255
    assert len(beats) == 128 + 65
    assert [data for data, _last in beats] == pairs(words[:255]) + pairs(words[255:])
    assert beats[127][0] >> 64 == 0
    assert beats[-1] == (384, True)

    # LANES = 5 closes at 51 passes, 255 words as well
    assert mx.buffer_capacity(5) == 255
    assert len(mx.result_beats(words, [384], lanes=5)) == 193


def test_jobs_back_to_back():
    words = list(range(1, 17))
    beats = mx.result_beats(words, [10, 16])
    assert [last for _data, last in beats] == [False] * 4 + [True] + [False] * 2 + [True]

    # a job of three words ends mid-beat and pads
    beats = mx.result_beats([5, 6, 7, 8, 9, 10], [3, 6], lanes=3)
    assert beats == [(5 | 6 << 64, False), (7, True), (8 | 9 << 64, False), (10, True)]

    with pytest.raises(ValueError):
        mx.result_beats(words, [10])


def test_generator_sized_job_is_fast():
    generator = ref.new_generator(12)
    weights, wscales, vectors = random_job(generator, mx.E2M1, 2, 32, 32)
    start = time.perf_counter()
    words = mx.run_job(mx.E2M1, 2, 32, 32, weights, wscales, vectors)
    seconds = time.perf_counter() - start
    print("FP4 job of %d result words in %.2f s" % (len(words), seconds))
    assert len(words) == 4096
    assert seconds < 30
