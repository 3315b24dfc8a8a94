#!/usr/bin/env python3
"""Bit-exact reference model of the Selenge-IDX score and candidate list."""

import sys
from dataclasses import dataclass

VALUES = 64
TOKENS = 1024
PARTITIONS = 8
LIST_LENGTH = 16
KEY_BEATS = 2 * TOKENS
QUERY_BEATS = 5

NAN_SCORE = 0xFFFF
POSITIVE_INFINITY = 0x7F80
SIGN = 0x8000
FRACTION_BITS = 7
SUBNORMAL_QUANTUM = -133


# E4M3

def is_e4m3_nan(byte):
    return byte & 0x7F == 0x7F


def e4m3(byte):
    """Return (sign, sig, shift) of a finite code, magnitude sig << shift in units of 2^-9."""
    if is_e4m3_nan(byte):
        raise ValueError(f"E4M3 NaN 0x{byte:02X} has no value")
    sign = byte >> 7
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    sig = mantissa if exponent == 0 else 8 + mantissa
    return sign, sig, max(exponent, 1) - 1


def e4m3_units(byte):
    """Signed value in units of 2^-9."""
    sign, sig, shift = e4m3(byte)
    return -(sig << shift) if sign else sig << shift


# NaN codes get 0 here and are caught before any dot product
UNITS = [0 if is_e4m3_nan(byte) else e4m3_units(byte) for byte in range(256)]


def dot(query, key):
    """Exact dot product of 64 E4M3 pairs in units of 2^-18."""
    return sum(UNITS[q] * UNITS[k] for q, k in zip(query, key, strict=True))


# BF16

def bf16_fields(code):
    return code >> 15, (code >> FRACTION_BITS) & 0xFF, code & 0x7F


def is_bf16_nan(code):
    _, exponent, fraction = bf16_fields(code)
    return exponent == 0xFF and fraction != 0


def is_bf16_inf(code):
    _, exponent, fraction = bf16_fields(code)
    return exponent == 0xFF and fraction == 0


def bf16_value(code):
    """Return (mantissa, exponent) of a finite code, value mantissa * 2^exponent, mantissa signed."""
    sign, exponent, fraction = bf16_fields(code)
    if exponent == 0xFF:
        raise ValueError(f"BF16 0x{code:04X} is not finite")
    if exponent == 0:
        mantissa = fraction
        exponent = 1
    else:
        mantissa = 0x80 | fraction
    return (-mantissa if sign else mantissa), exponent - 127 - FRACTION_BITS


def round_bf16(mantissa, exponent):
    """Round mantissa * 2^exponent once to BF16, nearest even; every zero is +0."""
    magnitude = abs(mantissa)
    if magnitude == 0:
        return 0

    # result quantum: eight significant bits, never finer than the subnormal step
    quantum = max(magnitude.bit_length() + exponent - 8, SUBNORMAL_QUANTUM)
    drop = quantum - exponent
    if drop > 0:
        kept = magnitude >> drop
        rest = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -drop

    if kept == 0:
        return 0
    if kept == 0x100:
        kept = 0x80
        quantum += 1

    # subnormals fall out of the same sum, with quantum -133 and kept < 0x80
    code = ((quantum - SUBNORMAL_QUANTUM) << FRACTION_BITS) + kept
    sign = SIGN if mantissa < 0 else 0
    return sign | min(code, POSITIVE_INFINITY)


# Score

def weigh(weights, relus):
    """BF16 score from the two weights and the two ReLU outputs (units of 2^-18)."""
    if any(is_bf16_nan(weight) for weight in weights):
        return NAN_SCORE

    infinity_signs = set()
    terms = []
    for weight, relu in zip(weights, relus, strict=True):
        if is_bf16_inf(weight):
            if relu == 0:
                return NAN_SCORE
            infinity_signs.add(weight & SIGN)
        else:
            mantissa, exponent = bf16_value(weight)
            terms.append((mantissa * relu, exponent - 18))

    if len(infinity_signs) == 2:
        return NAN_SCORE
    if infinity_signs:
        return infinity_signs.pop() | POSITIVE_INFINITY

    # exact sum at the finer exponent
    exponent = min(term_exponent for _, term_exponent in terms)
    total = sum(product << (term_exponent - exponent) for product, term_exponent in terms)
    return round_bf16(total, exponent)


def score(heads, key, weights):
    """BF16 score of one token: heads are two lists of 64 E4M3 codes, weights two BF16 codes."""
    if any(is_e4m3_nan(byte) for byte in key):
        return NAN_SCORE
    if any(is_e4m3_nan(byte) for head in heads for byte in head):
        return NAN_SCORE
    relus = [max(dot(head, key), 0) for head in heads]
    return weigh(weights, relus)


def ordered(code):
    return code ^ SIGN if code & SIGN == 0 else ~code & 0xFFFF


# Candidate list

@dataclass(frozen=True)
class Query:
    heads: tuple
    weights: tuple
    tile: int = 0
    swap: int = 0


def rank_key(ordered_score, token):
    return (ordered_score << 10) | (~token & 0x3FF)


def token_index(tile, token):
    row, partition = divmod(token, PARTITIONS)
    return (tile & 0x1F) << 10 | row << 3 | partition


def candidate_list(query, keys):
    """The 16 best entries {ordered[15:0], token_index[14:0]} of a query against a tile."""
    if len(keys) != TOKENS:
        raise ValueError(f"a tile holds {TOKENS} keys, not {len(keys)}")
    ranked = []
    for token, key in enumerate(keys):
        ordered_score = ordered(score(query.heads, key, query.weights))
        ranked.append((rank_key(ordered_score, token), ordered_score, token))
    ranked.sort(reverse=True)
    return [ordered_score << 15 | token_index(query.tile, token)
            for _, ordered_score, token in ranked[:LIST_LENGTH]]


# Beats

def pack_values(values):
    """Value j of a beat in bits 8j+7:8j."""
    return int.from_bytes(bytes(values), "little")


def unpack_values(beat, count=32):
    return list(beat.to_bytes(count, "little"))


def query_beats(query):
    head0, head1 = query.heads
    weight0, weight1 = query.weights
    first = weight0 | weight1 << 16 | (query.tile & 0x1F) << 32 | (query.swap & 1) << 37
    return [first,
            pack_values(head0[:32]), pack_values(head0[32:]),
            pack_values(head1[:32]), pack_values(head1[32:])]


def parse_query(beats):
    if len(beats) != QUERY_BEATS:
        raise ValueError(f"a query is {QUERY_BEATS} beats, not {len(beats)}")
    first = beats[0]
    head0 = unpack_values(beats[1]) + unpack_values(beats[2])
    head1 = unpack_values(beats[3]) + unpack_values(beats[4])
    return Query(heads=(head0, head1),
                 weights=(first & 0xFFFF, (first >> 16) & 0xFFFF),
                 tile=(first >> 32) & 0x1F,
                 swap=(first >> 37) & 1)


def key_beats(keys):
    beats = []
    for key in keys:
        beats.append(pack_values(key[:32]))
        beats.append(pack_values(key[32:]))
    return beats


def parse_keys(beats):
    if len(beats) != KEY_BEATS:
        raise ValueError(f"a refill is {KEY_BEATS} beats, not {len(beats)}")
    return [unpack_values(beats[2 * k]) + unpack_values(beats[2 * k + 1]) for k in range(TOKENS)]


def east_beats(entries):
    """Entry i of a beat in bits 31i+30:31i, entries 0 to 7 in beat 0."""
    beats = [0, 0]
    for i, entry in enumerate(entries):
        beats[i // 8] |= entry << (31 * (i % 8))
    return beats


# Command line

def read_hex(path):
    words = []
    with open(path) as file:
        for line in file:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def explain_record(word):
    fields = split_score_record(word)
    heads = (fields["head0"], fields["head1"])
    lines = []
    for h, head in enumerate(heads):
        nan = any(is_e4m3_nan(byte) for byte in head + fields["key"])
        d = "NaN input" if nan else dot(head, fields["key"])
        lines.append(f"d{h} = {d} (units of 2^-18)")
    code = score(heads, fields["key"], (fields["weight0"], fields["weight1"]))
    lines.append(f"weights = 0x{fields['weight0']:04X} 0x{fields['weight1']:04X}")
    lines.append(f"model    bf16 0x{code:04X} ordered 0x{ordered(code):04X}")
    lines.append(f"expected bf16 0x{fields['bf16']:04X} ordered 0x{fields['ordered']:04X}")
    return "\n".join(lines)


SCORE_RECORD_FIELDS = (
    ("head0", 512), ("head1", 512), ("key", 512),
    ("weight0", 16), ("weight1", 16), ("bf16", 16), ("ordered", 16))


def score_record(heads, key, weights, code):
    values = {"head0": pack_values(heads[0]), "head1": pack_values(heads[1]),
              "key": pack_values(key), "weight0": weights[0], "weight1": weights[1],
              "bf16": code, "ordered": ordered(code)}
    word = 0
    position = 0
    for name, width in SCORE_RECORD_FIELDS:
        word |= values[name] << position
        position += width
    return word


def split_score_record(word):
    fields = {}
    for name, width in SCORE_RECORD_FIELDS:
        fields[name] = word & ((1 << width) - 1)
        word >>= width
    for name in ("head0", "head1", "key"):
        fields[name] = unpack_values(fields[name], VALUES)
    return fields


def main(arguments):
    usage = ("usage: selenge_model.py score RECORD_HEX\n"
             "       selenge_model.py list KEYS_HEX QUERIES_HEX")
    if len(arguments) == 2 and arguments[0] == "score":
        print(explain_record(int(arguments[1], 16)))
        return 0
    if len(arguments) == 3 and arguments[0] == "list":
        keys = parse_keys(read_hex(arguments[1]))
        beats = read_hex(arguments[2])
        if len(beats) % QUERY_BEATS:
            raise ValueError(f"{arguments[2]} holds {len(beats)} beats, not whole queries")
        for start in range(0, len(beats), QUERY_BEATS):
            query = parse_query(beats[start:start + QUERY_BEATS])
            for beat in east_beats(candidate_list(query, keys)):
                print(f"{beat:062X}")
        return 0
    print(usage, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
