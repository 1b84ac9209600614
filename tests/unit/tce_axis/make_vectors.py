#!/usr/bin/env python3
"""Write the tce_axis test vectors from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import tce_model  # noqa: E402

PAIRS = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def test_blocks(count, seed):
    rng = random.Random(seed)
    blocks = tce_model.tie_blocks()
    blocks.append([[255 * ((i + c) & 1) for c in range(4)] for i in range(16)])
    blocks.append([[255, 255, 255, 0] if i & 1 else [0, 0, 0, 255] for i in range(16)])
    for mask in tce_model.SHAPE_MASKS:
        blocks.append([[255, 255, 255, 255] if (mask >> i) & 1 else [0, 0, 0, 255] for i in range(16)])
    blocks += [tce_model.random_block(rng) for _ in range(count)]
    return blocks


def pack(fields):
    """Pack (value, bits) pairs, the first pair lowest."""
    word = 0
    offset = 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << offset
        offset += bits
    return word, offset


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 2000
    lines = []
    for texels in test_blocks(count, 7):
        trace = {}
        tce_model.encode_block(texels, tce_model.FORMAT_BC7, trace)
        fields = [(trace["cov"][c][d], 26) for c, d in PAIRS]
        fields += [(trace["cov_norm"][c][d], 16) for c, d in PAIRS]
        fields += [(v, 12) for axis in trace["axis_steps"] for v in axis]
        fields.append((1, 1))
        word, bits = pack(fields)
        lines.append("%0*x" % ((bits + 3) // 4, word))
    # Add symmetric matrices with negative powers of two, which are one bit longer than they look
    rng = random.Random(11)
    for _ in range(500):
        cov = [[0] * 4 for _ in range(4)]
        for c, d in PAIRS:
            bits = rng.randrange(1, 26)
            value = -(1 << (bits - 1)) if rng.random() < 0.4 else rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
            if c == d:
                value = abs(value) if value != -(1 << 25) else (1 << 25) - 1
            cov[c][d] = cov[d][c] = value
        trace = {}
        tce_model.principal_axis(cov, trace)
        fields = [(cov[c][d], 26) for c, d in PAIRS]
        fields += [(trace["cov_norm"][c][d], 16) for c, d in PAIRS]
        fields += [(v, 12) for axis in trace["axis_steps"] for v in axis]
        fields.append((1, 1))
        word, bits = pack(fields)
        lines.append("%0*x" % ((bits + 3) // 4, word))
    with open(os.path.join(HERE, "vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("wrote %d blocks of %d bits" % (len(lines), bits))


if __name__ == "__main__":
    main()
