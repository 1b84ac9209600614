#!/usr/bin/env python3
"""Write the BC1 quantizer test vectors from the reference model; the mode 6 and mode 1 tests reuse it."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import tce_model  # noqa: E402


def pack(fields):
    word = 0
    offset = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits)
        word |= value << offset
        offset += bits
    return word


def endpoint_pairs(channels, count, seed):
    """Every value in every channel at least once, then random pairs."""
    rng = random.Random(seed)
    pairs = []
    for v in range(256):
        w = (v * 77 + 31) % 256
        pairs.append([[v] * channels, [w] * channels])
        pairs.append([[w] * channels, [v] * channels])
    for _ in range(count):
        pairs.append([[rng.randrange(256) for _ in range(channels)] for _ in range(2)])
    return pairs


def bc1(pair):
    q = tce_model.quantize_bc1(pair)
    inputs = pack([(v, 8) for e in pair for v in e])
    return inputs, pack([(q["codes"][0], 16), (q["codes"][1], 16)]), 48, 32


def mode6(pair):
    q = tce_model.quantize_mode6(pair)
    inputs = pack([(v, 8) for e in pair for v in e])
    expected = pack([(v, 7) for e in q["codes"] for v in e] + [(q["pbits"][0], 1), (q["pbits"][1], 1)])
    return inputs, expected, 64, 58


def mode1(pair):
    q = tce_model.quantize_mode1_subset(pair)
    inputs = pack([(v, 8) for e in pair for v in e])
    expected = pack([(v, 6) for e in q["codes"] for v in e] + [(q["pbit"], 1)])
    return inputs, expected, 48, 37


UNITS = {"tce_quantize_bc1": (bc1, 3), "tce_quantize_mode6": (mode6, 4), "tce_quantize_mode1": (mode1, 3)}


def write(unit, count=3000):
    function, channels = UNITS[unit]
    path = os.path.join(HERE, "..", unit, "vectors.hex")
    with open(path, "w") as out:
        for pair in endpoint_pairs(channels, count, 7):
            inputs, expected, _, _ = function(pair)
            out.write("%032x\n" % (inputs | expected << 64 | 1 << 127))
    print("wrote %s" % os.path.normpath(path))


if __name__ == "__main__":
    write("tce_quantize_bc1", int(sys.argv[1]) if len(sys.argv) > 1 else 3000)
