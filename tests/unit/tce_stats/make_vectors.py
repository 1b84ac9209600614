#!/usr/bin/env python3
"""Write the tce_stats test vectors from the reference model."""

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
        fields = [(texels[i][c], 8) for i in range(16) for c in range(4)]
        fields += [(s, 12) for s in trace["sums"]]
        fields += [(trace["cov"][c][d], 26) for c, d in PAIRS]
        fields.append((1, 1))
        word, bits = pack(fields)
        lines.append("%0*x" % ((bits + 3) // 4, word))
    with open(os.path.join(HERE, "vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("wrote %d blocks of %d bits" % (len(lines), bits))


if __name__ == "__main__":
    main()
