#!/usr/bin/env python3
"""Write the model's test vectors into tests/cases."""

import bisect
import random
import sys
from pathlib import Path

import selenge_model as model

COMMAND = "python3 model/make_cases.py"
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

ONE = 0x3F80
MINUS_ONE = 0xBF80
TWO = 0x4000
POSITIVE_ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
INF = 0x7F80
MINUS_INF = 0xFF80
NANS = (0x7FC0, 0xFFC0, 0x7F81, 0xFFFF)
MAX_FINITE = 0x7F7F
SMALLEST_SUBNORMAL = 0x0001
SMALLEST_NORMAL = 0x0080

E4M3_ONE = 0x38
E4M3_UNIT = 0x01
E4M3_MAX = 0x7E
E4M3_NANS = (0x7F, 0xFF)


def power_of_two(exponent, negative=False):
    code = (exponent + 127) << 7
    assert 0 < code < INF
    return code | (model.SIGN if negative else 0)


# Finite E4M3 magnitudes in units of 2^-9, for building exact dot products
MAGNITUDES = sorted({model.UNITS[byte]: byte for byte in range(0x7F)}.items())
MAGNITUDE_VALUES = [value for value, _ in MAGNITUDES]


def decompose(total):
    """64 E4M3 codes whose values sum to total (units of 2^-9)."""
    codes = []
    rest = abs(total)
    while rest:
        if len(codes) == model.VALUES:
            raise ValueError(f"{total} needs more than {model.VALUES} E4M3 values")
        value, byte = MAGNITUDES[bisect.bisect_right(MAGNITUDE_VALUES, rest) - 1]
        codes.append(byte | (0x80 if total < 0 else 0))
        rest -= value
    return codes + [0x00] * (model.VALUES - len(codes))


def finite_byte(rng, top_exponent=15):
    exponent = rng.randint(0, top_exponent)
    byte = rng.getrandbits(1) << 7 | exponent << 3 | rng.getrandbits(3)
    return byte ^ 1 if model.is_e4m3_nan(byte) else byte


def random_vector(rng, density=1.0, top_exponent=15):
    return [finite_byte(rng, top_exponent) if rng.random() < density else rng.choice((0x00, 0x80))
            for _ in range(model.VALUES)]


def random_weight(rng):
    if rng.random() < 0.05:
        return rng.getrandbits(16)
    exponent = rng.randint(-40, 30)
    return power_of_two(exponent, rng.random() < 0.25) | rng.getrandbits(7)


# Single-token cases

class ScoreCases:
    def __init__(self):
        self.records = []

    def add(self, heads, key, weights):
        heads = tuple(list(head) for head in heads)
        code = model.score(heads, key, weights)
        self.records.append(model.score_record(heads, key, weights, code))
        return code

    def add_dots(self, totals, weights, key_byte=E4M3_UNIT):
        """Heads whose dot products with a constant key are the key's value times totals."""
        key = [key_byte] * model.VALUES
        return self.add([decompose(total) for total in totals], key, weights)


def basic_cases(cases):
    zero = [0x00] * 64
    one_hot = [E4M3_ONE] + [0x00] * 63
    cases.add([zero, zero], zero, (ONE, ONE))
    cases.add([one_hot, zero], one_hot, (ONE, ONE))
    cases.add([one_hot, one_hot], one_hot, (TWO, MINUS_ONE))

    # negative zero bytes
    negative_zero = [0x80] * 64
    cases.add([negative_zero, negative_zero], negative_zero, (ONE, ONE))
    cases.add([[E4M3_ONE] * 64, [E4M3_MAX] * 64], negative_zero, (ONE, ONE))
    cases.add([[E4M3_ONE] * 64, zero], [0x80, E4M3_ONE] * 32, (ONE, ONE))
    cases.add([[0x80, 0xB8] * 32, zero], [E4M3_ONE, 0x80] * 32, (ONE, ONE))
    cases.add([[E4M3_ONE] * 64, [E4M3_ONE] * 64], [E4M3_ONE] * 64, (NEGATIVE_ZERO, NEGATIVE_ZERO))
    cases.add([[E4M3_ONE] * 64, zero], [E4M3_ONE] * 64, (NEGATIVE_ZERO, ONE))


def byte_coverage_cases(cases):
    # head 1 carries the negated value, so each byte is seen through both ReLU sides
    for byte in range(256):
        lane = byte % 64
        head0 = [0x00] * 64
        head1 = [0x00] * 64
        key = [0x00] * 64
        head0[lane] = byte
        head1[lane] = byte ^ 0x80
        key[lane] = E4M3_ONE
        cases.add([head0, head1], key, (ONE, TWO))

    for byte in range(256):
        lane = 63 - byte % 64
        head0 = [0x00] * 64
        head1 = [0x00] * 64
        key = [0x00] * 64
        head0[lane] = E4M3_ONE
        head1[lane] = 0xB8
        key[lane] = byte
        cases.add([head0, head1], key, (ONE, TWO))


def nan_cases(cases, rng):
    for nan in E4M3_NANS:
        for head, lane in ((0, 0), (0, 63), (1, 31), (1, 32)):
            heads = [random_vector(rng), random_vector(rng)]
            heads[head][lane] = nan
            cases.add(heads, random_vector(rng), (ONE, ONE))
        for lane in (0, 31, 32, 63):
            key = random_vector(rng)
            key[lane] = nan
            cases.add([random_vector(rng), random_vector(rng)], key, (ONE, ONE))

    # a NaN still wins when its head is weighted zero or everything else is zero
    heads = [decompose(100), decompose(0)]
    heads[1][5] = 0x7F
    cases.add(heads, [E4M3_UNIT] * 64, (ONE, POSITIVE_ZERO))
    heads = [[0x00] * 64, [0x00] * 64]
    heads[0][9] = 0xFF
    cases.add(heads, [0x00] * 64, (POSITIVE_ZERO, POSITIVE_ZERO))
    key = [0x80] * 64
    key[40] = 0x7F
    cases.add([[0x00] * 64, [0x00] * 64], key, (ONE, ONE))

    for nan in NANS:
        cases.add_dots((1000, 1000), (nan, ONE))
        cases.add_dots((1000, -1000), (ONE, nan))
        cases.add_dots((0, 0), (nan, nan))
        cases.add_dots((5, 5), (INF, nan))


def infinity_cases(cases):
    # infinity times a zero ReLU, whether clipped or exactly zero
    cases.add_dots((-5, 7), (INF, ONE))
    cases.add_dots((0, 7), (INF, ONE))
    cases.add_dots((7, -1), (ONE, MINUS_INF))
    cases.add_dots((0, 0), (MINUS_INF, INF))
    cases.add_dots((3, 0), (INF, MINUS_INF))

    # infinity times a positive ReLU
    cases.add_dots((1, 0), (INF, ONE))
    cases.add_dots((1, -3), (MINUS_INF, ONE))
    cases.add_dots((2, 500), (MINUS_INF, MAX_FINITE))
    cases.add_dots((500, 2), (MAX_FINITE | model.SIGN, INF))
    cases.add_dots((1, 1), (INF, INF))
    cases.add_dots((4, 9), (MINUS_INF, MINUS_INF))
    cases.add_dots((1, 1), (INF, MINUS_INF))
    cases.add_dots((9, 4), (MINUS_INF, INF))


def overflow_cases(cases):
    big = power_of_two(127)
    minus_big = power_of_two(127, negative=True)

    # with a key of 1.0, x = weight * total * 2^-9; 1022 * 2^118 is the overflow bound
    for total in (1020, 1021, 1022, 1023, 4000):
        cases.add_dots((total, 0), (big, ONE), key_byte=E4M3_ONE)
        cases.add_dots((0, total), (ONE, minus_big), key_byte=E4M3_ONE)
    cases.add_dots((511, 511), (big, big), key_byte=E4M3_ONE)
    cases.add_dots((511, 510), (big, big), key_byte=E4M3_ONE)
    cases.add_dots((511, 511), (minus_big, minus_big), key_byte=E4M3_ONE)

    # terms beyond the range whose exact sum is inside it
    cases.add_dots((4096, 4095), (big, minus_big), key_byte=E4M3_ONE)
    cases.add_dots((5000, 4999), (MAX_FINITE, MAX_FINITE | model.SIGN), key_byte=E4M3_ONE)
    cases.add_dots((100000, 99999), (big, minus_big), key_byte=E4M3_ONE)

    # largest products: 64 x 448 x 448
    full = [E4M3_MAX] * 64
    negative_full = [0xFE] * 64
    cases.add([full, negative_full], full, (ONE, MINUS_ONE))
    cases.add([negative_full, full], negative_full, (ONE, MINUS_ONE))
    cases.add([full, full], full, (ONE, ONE))
    cases.add([full, full], full, (MAX_FINITE, MAX_FINITE))
    cases.add([full, full], full, (power_of_two(100), power_of_two(100, negative=True)))
    cases.add([full, full], full, (power_of_two(104), 0x3F81))
    cases.add([full, full], negative_full, (MAX_FINITE, MAX_FINITE))


def rounding_cases(cases):
    # key 0x01: the dot product equals the head's total, x = weight * total * 2^-18
    for total in (0x100, 0x101, 0x102, 0x103, 0x181, 0x183, 0x1FF, 0x1FD, 0x3FF, 0x3FE,
                  0x303, 0x305, 0x307, 0x309):
        cases.add_dots((total, 0), (ONE, ONE))

    # halfway cases of wider significands, both ways
    rng = random.Random(11)
    for _ in range(24):
        kept = rng.randint(128, 255)
        drop = rng.randint(1, 14)
        total = (2 * kept + 1) << (drop - 1)
        cases.add_dots((0, total), (ONE, ONE))
        cases.add_dots((0, total + 1), (ONE, ONE))
        cases.add_dots((0, total - 1), (ONE, ONE))

    # halfway made by the sum of the two terms
    cases.add_dots((256, 1), (ONE, ONE))
    cases.add_dots((256, 3), (ONE, ONE))
    cases.add_dots((514, 1), (ONE, MINUS_ONE))
    cases.add_dots((514, 3), (ONE, MINUS_ONE))
    cases.add_dots((512, 1), (ONE, MINUS_ONE))
    cases.add_dots((128, 255), (TWO, ONE))
    cases.add_dots((200, 400), (0x3FC0, 0x3F40))

    # a tiny second term decides a halfway first term
    cases.add_dots((257, 1), (power_of_two(60), power_of_two(-60)))
    cases.add_dots((257, 1), (power_of_two(60), power_of_two(-60, negative=True)))
    cases.add_dots((259, 1), (power_of_two(60), power_of_two(-60, negative=True)))
    cases.add_dots((257, 1), (power_of_two(60), SMALLEST_SUBNORMAL))
    cases.add_dots((1, 257), (SMALLEST_SUBNORMAL | model.SIGN, power_of_two(60)))

    # cancellation, exact and nearly exact
    cases.add_dots((12345, 12345), (ONE, MINUS_ONE))
    cases.add_dots((100, 200), (TWO, MINUS_ONE))
    cases.add_dots((1 << 23, (1 << 23) - 1), (ONE, MINUS_ONE))
    cases.add_dots(((1 << 22) + 1, 1 << 22), (0x3FC0, 0xBFC0))
    cases.add_dots((1 << 22, (1 << 22) + 3), (0x3F81, 0xBF80))


def subnormal_cases(cases):
    # weight 2^-126 and key 0x01: x = total * 2^-144, the subnormal step is 2^11
    step = 1 << 11
    for total in (step, 3 * step, 127 * step, 128 * step, step // 2, 3 * step // 2,
                  5 * step // 2, step // 2 + 1, step // 2 - 1, 255 * step // 2, 253 * step // 2,
                  1, 1000, 2047):
        cases.add_dots((total, 0), (SMALLEST_NORMAL, ONE))
        cases.add_dots((0, total), (ONE, SMALLEST_NORMAL | model.SIGN))

    # subnormal weights are exact
    cases.add_dots((1 << 18, 0), (SMALLEST_SUBNORMAL, ONE), key_byte=E4M3_UNIT)
    cases.add_dots((3 << 18, 0), (0x0055, ONE))
    cases.add_dots(((1 << 20) + 1, 0), (0x007F, ONE))
    cases.add_dots((12345, 678), (0x0003, 0x8041))
    cases.add_dots((100, 100), (0x0040, 0x0040), key_byte=E4M3_MAX)

    # tiny negative results round to +0
    cases.add_dots((1, 0), (SMALLEST_SUBNORMAL | model.SIGN, ONE))
    cases.add_dots((step // 2, 0), (SMALLEST_NORMAL | model.SIGN, ONE))
    cases.add_dots((3, 1), (SMALLEST_SUBNORMAL | model.SIGN, SMALLEST_SUBNORMAL))


def clipped_cases(cases, rng):
    cases.add_dots((-1, -1), (ONE, ONE))
    cases.add_dots((-1000, -5), (MAX_FINITE, MINUS_ONE))
    cases.add_dots((-7, -70000), (MINUS_ONE, SMALLEST_SUBNORMAL))
    for _ in range(6):
        key = random_vector(rng)
        heads = [[byte ^ 0x80 for byte in key], [byte ^ 0x80 for byte in key]]
        heads[1][rng.randrange(64)] = 0x00
        cases.add(heads, key, (random_weight(rng), random_weight(rng)))


def negative_weight_cases(cases, rng):
    for _ in range(12):
        weights = (random_weight(rng) | model.SIGN, random_weight(rng))
        if rng.random() < 0.5:
            weights = weights[::-1]
        cases.add_dots((rng.randint(0, 1 << 20), rng.randint(0, 1 << 20)), weights)


def random_cases(cases, rng, count):
    for _ in range(count):
        top_exponent = rng.choice((6, 9, 12, 15))
        heads = [random_vector(rng, rng.random(), top_exponent) for _ in range(2)]
        key = random_vector(rng, rng.random(), top_exponent)
        if rng.random() < 0.03:
            heads[rng.randrange(2)][rng.randrange(64)] = rng.choice(E4M3_NANS)
        cases.add(heads, key, (random_weight(rng), random_weight(rng)))


def score_records():
    rng = random.Random(2024)
    cases = ScoreCases()
    basic_cases(cases)
    byte_coverage_cases(cases)
    nan_cases(cases, rng)
    infinity_cases(cases)
    overflow_cases(cases)
    rounding_cases(cases)
    subnormal_cases(cases)
    clipped_cases(cases, rng)
    negative_weight_cases(cases, rng)
    random_cases(cases, rng, 200)
    return cases.records


# Whole-tile cases

def ties_tile(rng):
    query = [E4M3_ONE] * 32 + [0x00] * 32
    other = [0x00] * 32 + [E4M3_ONE] * 32
    keys = []
    for token in range(model.TOKENS):
        if token % 3 == 0:
            key = [rng.choice((0x00, 0x80)) for _ in range(64)]
        else:
            # negative against both heads, so ReLU clips them to zero
            key = [0xB8 | rng.getrandbits(2) for _ in range(64)]
        keys.append(key)

    # a few equal positive scores scattered over the tile
    for token in (5, 77, 300, 301, 640, 1023):
        keys[token] = [0x40] * 32 + [0x00] * 32
    for token in (2, 515, 900):
        keys[token] = [0x48] * 32 + [0x00] * 32
    for token in (1000, 12, 600, 44, 45, 46, 47, 48, 49, 50):
        keys[token] = [0x00] * 32 + [0x30] * 32

    # keys for a deep cancellation: lane CANCEL_LANE holds the value, and a
    # lane of the same half its negation, so the queries above see zero
    for token, byte in CANCEL_KEYS:
        key = [0x00] * 64
        key[CANCEL_LANE] = byte
        key[CANCEL_LANE + 1] = byte ^ 0x80
        keys[token] = key

    tile = 0
    queries = [
        model.Query(([0x00] * 64, [0x80] * 64), (ONE, ONE), tile, swap=1),
        model.Query((query, other), (ONE, ONE), tile),
        model.Query((query, other), (MINUS_ONE, 0xC000), tile),
        model.Query((query, other), (ONE, NEGATIVE_ZERO), tile),
        model.Query((random_vector(rng), random_vector(rng)), (0x3E00, 0x3E80), tile),
        cancel_query(tile),
    ]
    return keys, queries


# Deep cancellation in the score unit's middle window (weight exponents one
# apart, opposite signs). With 2^-9 and 3 x 2^-9 in one lane and the weights
# -1.5078125 x 2^74 and 1.0078125 x 2^73, a key value of k units leaves
# 129 x 3k - 193 x 2k = k units of the sum, so the sum's leading one sits at
# window bit 1 to 4 for k = 1 to 15, and at bits 12 and 13 for the 4.0 keys
# above and 8.0 below. Every other key of the tile gives a zero or negative
# dot product in that lane.
CANCEL_LANE = 20
CANCEL_KEYS = ((96, 0x01), (129, 0x03), (258, 0x07), (387, 0x08), (516, 0x0F), (645, 0x50))
CANCEL_WEIGHTS = (model.SIGN | 201 << 7 | 65, 200 << 7 | 1)


def cancel_query(tile):
    head0 = [0x00] * 64
    head1 = [0x00] * 64
    head0[CANCEL_LANE] = 0x01
    head1[CANCEL_LANE] = 0x03
    return model.Query((head0, head1), CANCEL_WEIGHTS, tile)


def special_tile(rng):
    keys = [random_vector(rng, 0.8, 10) for _ in range(model.TOKENS)]
    for token in range(3, model.TOKENS, 97):
        keys[token][rng.randrange(64)] = rng.choice(E4M3_NANS)
    for token in range(11, model.TOKENS, 61):
        keys[token] = [E4M3_MAX] * 64
    for token in range(7, model.TOKENS, 29):
        keys[token] = [0x80] * 64

    tile = 21
    first = random_vector(rng, 0.8, 10)
    second = random_vector(rng, 0.8, 10)
    negative = [byte | 0x80 for byte in second]
    tiny = [rng.getrandbits(1) << 7 | rng.randint(0, 7) for _ in range(64)]
    nan_query = random_vector(rng)
    nan_query[17] = 0xFF
    queries = [
        model.Query((first, second), (INF, ONE), tile, swap=1),
        model.Query((first, second), (NANS[0], ONE), tile),
        model.Query((first, second), (MINUS_INF, ONE), tile),
        model.Query(([E4M3_MAX] * 64, negative), (power_of_two(110), MAX_FINITE | model.SIGN), tile),
        model.Query((tiny, first), (0x0035, 0x8003), tile),
        model.Query((nan_query, second), (ONE, ONE), tile),
        model.Query((first, second), (ONE, INF), tile),
        model.Query((first, second), (ONE, MINUS_INF), tile),
    ]
    return keys, queries


def random_tile(rng):
    keys = [random_vector(rng, 0.9, 9) for _ in range(model.TOKENS)]
    tile = 31
    queries = [model.Query((random_vector(rng, 0.9, 9), random_vector(rng, 0.9, 9)),
                           (random_weight(rng) & 0x7FFF, random_weight(rng) & 0x7FFF),
                           tile, swap=int(number == 0))
               for number in range(5)]
    return keys, queries


TILES = (("ties", ties_tile, 7), ("special", special_tile, 8), ("random", random_tile, 9))


# Files

def header(*lines):
    return [f"// Generated by {COMMAND}; do not edit."] + [f"// {line}" for line in lines]


def hex_file(lines, words, digits):
    return "\n".join(lines + [f"{word:0{digits}X}" for word in words]) + "\n"


def case_files():
    files = {}
    records = score_records()
    files["scores.hex"] = hex_file(
        header(f"{len(records)} score records of 1600 bits, layout in README.rst"), records, 400)

    for name, make, seed in TILES:
        keys, queries = make(random.Random(seed))
        lists = [model.east_beats(model.candidate_list(query, keys)) for query in queries]
        files[f"tile_{name}_keys.hex"] = hex_file(
            header(f"tile '{name}': {model.KEY_BEATS} key beats of 256 bits"),
            model.key_beats(keys), 64)
        files[f"tile_{name}_queries.hex"] = hex_file(
            header(f"tile '{name}': {len(queries)} queries of {model.QUERY_BEATS} beats of 256 bits"),
            [beat for query in queries for beat in model.query_beats(query)], 64)
        files[f"tile_{name}_lists.hex"] = hex_file(
            header(f"tile '{name}': {len(queries)} lists of 2 east beats of 248 bits"),
            [beat for beats in lists for beat in beats], 62)
    return files


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in case_files().items():
        (CASES / name).write_text(text)
        print(f"wrote tests/cases/{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
