#!/usr/bin/env python3
"""Self-test of the reference model, run with pytest or plain python."""

import bisect
import random
import sys
from fractions import Fraction

import make_cases
import selenge_model as model

ONE = 0x3F80
INF = 0x7F80
MINUS_INF = 0xFF80
NAN = 0xFFFF


def e4m3_fraction(byte):
    sign = -1 if byte & 0x80 else 1
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    if exponent == 0:
        return sign * Fraction(mantissa, 8) * Fraction(1, 64)
    return sign * (1 + Fraction(mantissa, 8)) * Fraction(2) ** (exponent - 7)


def bf16_fraction(code):
    mantissa, exponent = model.bf16_value(code)
    return mantissa * Fraction(2) ** exponent


def finite_bf16_codes():
    return [code for code in range(0x10000) if (code >> 7) & 0xFF != 0xFF]


# Reference rounding by search over every finite BF16 value
FINITE_VALUES = sorted({bf16_fraction(code): code for code in finite_bf16_codes()
                        if code != 0x8000}.items())
BEYOND = Fraction(2) ** 128
SEARCH_VALUES = [(-BEYOND, MINUS_INF)] + FINITE_VALUES + [(BEYOND, INF)]
SEARCH_LIST = [value for value, _ in SEARCH_VALUES]
OVERFLOW_BOUND = (2 - Fraction(1, 256)) * Fraction(2) ** 127


def nearest_bf16(x):
    if abs(x) >= OVERFLOW_BOUND:
        return INF | (0x8000 if x < 0 else 0)
    below = SEARCH_VALUES[bisect.bisect_right(SEARCH_LIST, x) - 1]
    above = SEARCH_VALUES[bisect.bisect_left(SEARCH_LIST, x)]
    if x - below[0] < above[0] - x:
        code = below[1]
    elif x - below[0] > above[0] - x:
        code = above[1]
    else:
        code = below[1] if below[1] & 1 == 0 else above[1]
    return 0 if code == 0x8000 else code


def test_e4m3_known_values():
    assert model.e4m3_units(0x7E) == 448 * 512
    assert model.e4m3_units(0x01) == 1
    assert model.e4m3_units(0x07) == 7
    assert model.e4m3_units(0x08) == 8
    assert model.e4m3_units(0x38) == 512
    assert model.e4m3_units(0xB8) == -512
    assert model.e4m3_units(0x78) == 256 * 512
    assert model.e4m3_units(0x00) == 0
    assert model.e4m3_units(0x80) == 0
    assert model.e4m3(0x7E) == (0, 14, 14)
    assert model.e4m3(0x81) == (1, 1, 0)
    assert model.is_e4m3_nan(0x7F) and model.is_e4m3_nan(0xFF)
    assert sum(model.is_e4m3_nan(byte) for byte in range(256)) == 2


def test_e4m3_matches_real_values():
    for byte in range(256):
        if not model.is_e4m3_nan(byte):
            assert model.e4m3_units(byte) == e4m3_fraction(byte) * 512, hex(byte)


def test_products_follow_significand_and_shift():
    for q in range(256):
        for k in range(256):
            if model.is_e4m3_nan(q) or model.is_e4m3_nan(k):
                continue
            sign_q, sig_q, shift_q = model.e4m3(q)
            sign_k, sig_k, shift_k = model.e4m3(k)
            product = (sig_q * sig_k) << (shift_q + shift_k)
            expected = -product if sign_q ^ sign_k else product
            assert model.UNITS[q] * model.UNITS[k] == expected


def test_dot_product_limits():
    full = [0x7E] * 64
    assert model.dot(full, full) == 64 * (448 * 512) ** 2
    assert model.dot(full, full) < 1 << 42
    assert model.dot(full, [0xFE] * 64) == -64 * (448 * 512) ** 2
    assert model.dot([0x38, 0x40] + [0] * 62, [0x30, 0x44] + [0] * 62) == Fraction(13, 2) * 2 ** 18


def test_bf16_known_values():
    assert model.bf16_value(0x3F80) == (128, -7)
    assert bf16_fraction(0x3F80) == 1
    assert bf16_fraction(0x0001) == Fraction(2) ** -133
    assert bf16_fraction(0x0080) == Fraction(2) ** -126
    assert bf16_fraction(0x7F7F) == 255 * Fraction(2) ** 120
    assert bf16_fraction(0xC040) == -3
    assert model.is_bf16_inf(0x7F80) and model.is_bf16_inf(0xFF80)
    assert model.is_bf16_nan(0x7F81) and model.is_bf16_nan(0xFFC0)
    assert not model.is_bf16_nan(0x7F80)


ROUNDING_CASES = (
    (1, 0, 0x3F80),
    (-3, 0, 0xC040),
    (39, -2, 0x411C),
    # halfway at 385 and 387 units of 2^-18, to even down and up
    (0x181, -18, 0x3AC0),
    (0x183, -18, 0x3AC2),
    (0x1FF, -18, 0x3B00),
    (0x1FE, -18, 0x3AFF),
    (0x302, -18, 0x3B40),
    (0x306, -18, 0x3B42),
    (0x305, -18, 0x3B41),
    (0x307, -18, 0x3B42),
    # subnormal results and their halfway points
    (1, -133, 0x0001),
    (1, -134, 0x0000),
    (3, -134, 0x0002),
    (5, -134, 0x0002),
    (255, -134, 0x0080),
    (127, -133, 0x007F),
    (-3, -134, 0x8002),
    # every zero is +0
    (-1, -134, 0x0000),
    (-1, -151, 0x0000),
    (0, 0, 0x0000),
    # overflow at (2 - 2^-8) x 2^127
    (255, 120, 0x7F7F),
    (1021, 118, 0x7F7F),
    (511, 119, 0x7F80),
    (-511, 119, 0xFF80),
    (1, 200, 0x7F80),
)


def test_rounding_known_values():
    for mantissa, exponent, expected in ROUNDING_CASES:
        code = model.round_bf16(mantissa, exponent)
        assert code == expected, \
            f"{mantissa} x 2^{exponent} rounds to 0x{code:04X}, expected 0x{expected:04X}"


def test_rounding_matches_search():
    rng = random.Random(5)
    checked = 0
    for _ in range(3000):
        exponent = rng.randint(-175, 110)
        mantissa = rng.randint(-(1 << 18), 1 << 18)
        code = model.round_bf16(mantissa, exponent)
        expected = nearest_bf16(mantissa * Fraction(2) ** exponent)
        assert code == expected, f"{mantissa} x 2^{exponent}: 0x{code:04X}, search 0x{expected:04X}"
        checked += 1
    for mantissa in range(1010, 1030):
        for sign in (1, -1):
            x = sign * mantissa * Fraction(2) ** 118
            assert model.round_bf16(sign * mantissa, 118) == nearest_bf16(x)
            checked += 1
    # exact halfway points between neighbours
    for index in range(0, len(FINITE_VALUES) - 1, 97):
        low, high = FINITE_VALUES[index][0], FINITE_VALUES[index + 1][0]
        middle = (low + high) / 2
        scale = middle.denominator.bit_length() - 1
        code = model.round_bf16(middle.numerator, -scale)
        assert code == nearest_bf16(middle), f"halfway {middle}: 0x{code:04X}"
        checked += 1
    assert checked > 3500


def test_special_cases():
    assert model.weigh((INF, ONE), (0, 5)) == NAN
    assert model.weigh((ONE, MINUS_INF), (5, 0)) == NAN
    assert model.weigh((INF, ONE), (1, 0)) == INF
    assert model.weigh((MINUS_INF, ONE), (1, 7)) == MINUS_INF
    assert model.weigh((INF, MINUS_INF), (1, 1)) == NAN
    assert model.weigh((INF, INF), (1, 1)) == INF
    assert model.weigh((INF, 0x7F7F | 0x8000), (1, 1 << 40)) == INF
    assert model.weigh((0x7FC0, ONE), (0, 0)) == NAN
    assert model.weigh((ONE, 0xFF81), (7, 7)) == NAN
    assert model.weigh((0x8000, 0x8000), (5, 5)) == 0x0000
    assert model.weigh((ONE, 0xBF80), (5, 5)) == 0x0000
    assert model.weigh((0x7F7F, 0x7F7F), (1 << 18, 1 << 18)) == INF
    assert model.weigh((0x7F00, 0xFF00), (1 << 30, (1 << 30) - (1 << 18))) == 0x7F00

    zero = [0x00] * 64
    nan_key = [0x38] * 64
    nan_key[63] = 0x7F
    assert model.score((zero, zero), nan_key, (0, 0)) == NAN
    nan_head = list(zero)
    nan_head[0] = 0xFF
    assert model.score((zero, nan_head), zero, (ONE, 0)) == NAN


def test_worked_score():
    # 1.0 x 0.5 + 2.0 x 3.0 = 6.5, weight 1.5 gives 9.75; head 1 is clipped
    head0 = [0x38, 0x40] + [0x00] * 62
    head1 = [0xC0, 0x00] + [0x00] * 62
    key = [0x30, 0x44] + [0x00] * 62
    assert model.score((head0, head1), key, (0x3FC0, 0x4000)) == 0x411C


def test_ordered_mapping():
    assert model.ordered(0xFFFF) == 0x0000
    assert model.ordered(0x0000) == 0x8000
    assert model.ordered(0x7F80) == 0xFF80
    assert model.ordered(0xFF80) == 0x007F
    assert model.ordered(0x3F80) == 0xBF80
    assert model.ordered(0xBF80) == 0x407F
    codes = sorted((code for code in finite_bf16_codes() if code != 0x8000), key=bf16_fraction)
    codes = [MINUS_INF] + codes + [INF]
    mapped = [model.ordered(code) for code in codes]
    assert mapped == sorted(mapped) and len(set(mapped)) == len(mapped)
    assert min(mapped) > 0


def test_token_index_and_entries():
    assert model.token_index(5, 13) == 5 << 10 | 1 << 3 | 5
    assert model.token_index(31, 1023) == 0x7FFF
    equal = [[0x00] * 64] * model.TOKENS
    query = model.Query(([0x00] * 64, [0x00] * 64), (ONE, ONE), tile=2)
    entries = model.candidate_list(query, equal)
    assert entries == [0x8000 << 15 | 2 << 10 | token for token in range(16)]
    beats = model.east_beats(entries)
    assert beats[0] >> 31 * 3 & 0x7FFFFFFF == entries[3]
    assert beats[1] >> 31 * 7 & 0x7FFFFFFF == entries[15]
    assert beats[0] < 1 << 248 and beats[1] < 1 << 248


def test_list_matches_plain_sort():
    rng = random.Random(3)
    keys = [make_cases.random_vector(rng, 0.5, 6) for _ in range(model.TOKENS)]
    for token in range(0, model.TOKENS, 50):
        keys[token] = keys[1]
    query = model.Query((make_cases.random_vector(rng, 0.5, 6), [0x00] * 64), (ONE, 0x3F00), tile=9)
    scores = [model.ordered(model.score(query.heads, key, query.weights)) for key in keys]
    best = sorted(range(model.TOKENS), key=lambda token: (-scores[token], token))[:16]
    assert model.candidate_list(query, keys) == [scores[token] << 15 | 9 << 10 | token
                                                 for token in best]


def test_beat_layouts():
    rng = random.Random(4)
    query = model.Query(([rng.getrandbits(8) for _ in range(64)],
                         [rng.getrandbits(8) for _ in range(64)]), (0x1234, 0xABCD), 0x15, 1)
    beats = model.query_beats(query)
    assert beats[0] == 0x1234 | 0xABCD << 16 | 0x15 << 32 | 1 << 37
    assert beats[1] & 0xFF == query.heads[0][0]
    assert beats[2] >> 8 * 31 == query.heads[0][63]
    assert beats[3] >> 8 * 5 & 0xFF == query.heads[1][5]
    assert model.parse_query(beats) == model.Query(tuple(query.heads), query.weights, 0x15, 1)
    keys = [[rng.getrandbits(8) for _ in range(64)] for _ in range(model.TOKENS)]
    key_beats = model.key_beats(keys)
    assert key_beats[2 * 77 + 1] >> 8 * 3 & 0xFF == keys[77][35]
    assert model.parse_keys(key_beats) == keys


def test_score_record_layout():
    heads = ([0x11] * 64, [0x22] * 64)
    key = [0x33] * 64
    word = model.score_record(heads, key, (0x4444, 0x5555), 0x6666)
    assert f"{word:0400X}" == "E666" "6666" "5555" "4444" + "33" * 64 + "22" * 64 + "11" * 64


def weight_fraction(code):
    sign = -1 if code & 0x8000 else 1
    exponent = (code >> 7) & 0xFF
    fraction = Fraction(code & 0x7F, 128)
    if exponent == 0:
        return sign * fraction * Fraction(2) ** -126
    return sign * (1 + fraction) * Fraction(2) ** (exponent - 127)


def reference_score(heads, key, weights):
    if any(byte & 0x7F == 0x7F for byte in key + heads[0] + heads[1]):
        return NAN
    if any(code & 0x7F80 == 0x7F80 and code & 0x7F for code in weights):
        return NAN
    key_values = [e4m3_fraction(byte) for byte in key]
    relus = [max(sum(e4m3_fraction(q) * k for q, k in zip(head, key_values)), 0) for head in heads]
    infinities = {code & 0x8000 for code, relu in zip(weights, relus) if code & 0x7FFF == 0x7F80}
    if any(code & 0x7FFF == 0x7F80 and relu == 0 for code, relu in zip(weights, relus)):
        return NAN
    if len(infinities) == 2:
        return NAN
    if infinities:
        return infinities.pop() | INF
    return nearest_bf16(sum(weight_fraction(code) * relu for code, relu in zip(weights, relus)))


def test_score_records_against_fractions():
    records = model.read_hex(make_cases.CASES / "scores.hex")
    assert len(records) > 900
    for number, record in enumerate(records):
        fields = model.split_score_record(record)
        heads = (fields["head0"], fields["head1"])
        expected = reference_score(heads, fields["key"], (fields["weight0"], fields["weight1"]))
        assert fields["bf16"] == expected, f"record {number}: 0x{fields['bf16']:04X}, 0x{expected:04X}"
        assert fields["ordered"] == model.ordered(expected), f"record {number}"


def test_generated_cases_are_current():
    for name, text in make_cases.case_files().items():
        path = make_cases.CASES / name
        assert path.read_text() == text, f"{path} differs from its generator"
        assert text.startswith("// Generated by python3 model/make_cases.py")


def main():
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
