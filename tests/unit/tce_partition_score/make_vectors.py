#!/usr/bin/env python3
"""Write the tce_partition_score test vectors from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import tce_model  # noqa: E402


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
        fields += [(s, 12) for s in trace["sums"][:3]]
        fields += [(v, 12) for v in trace["axis"]]
        fields += [(shape, 4) for shape in trace["shapes"]]
        rgb = trace["proj_rgb"]
        rgba = trace["proj_rgba"]
        low, high = tce_model.extremes(rgb, range(16))
        fields += [(texels[t][c], 8) for t in (low, high) for c in range(3)]
        low, high = tce_model.extremes(rgba, range(16))
        fields += [(texels[t][c], 8) for t in (low, high) for c in range(4)]
        for shape in trace["shapes"]:
            for members in tce_model.shape_members(shape):
                low, high = tce_model.extremes(rgb, members)
                fields += [(texels[t][c], 8) for t in (low, high) for c in range(3)]
        fields += [(v, 42) for v in trace["scores"]]
        fields += [(v, 22) for v in rgb]
        fields += [(v, 23) for v in rgba]
        fields.append((1, 1))
        word, bits = pack(fields)
        lines.append("%0*x" % ((bits + 3) // 4, word))
    with open(os.path.join(HERE, "vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("wrote %d blocks of %d bits" % (len(lines), bits))


if __name__ == "__main__":
    main()
