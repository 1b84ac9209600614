#!/usr/bin/env python3
"""Write the tce_tile test vectors from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import tce_model  # noqa: E402


def test_blocks(count, seed):
    rng = random.Random(seed)
    blocks = tce_model.tie_blocks()
    blocks.append([[255, 255, 255, 0] if i & 1 else [0, 0, 0, 255] for i in range(16)])
    for mask in tce_model.SHAPE_MASKS[:4]:
        blocks.append([[255, 255, 255, 255] if (mask >> i) & 1 else [0, 0, 0, 255] for i in range(16)])
    blocks += [tce_model.random_block(rng) for _ in range(count)]
    return blocks


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 300
    rng = random.Random(23)
    lines = []
    for number, texels in enumerate(test_blocks(count, 19)):
        fmt = number & 1 if number < 16 else rng.randrange(2)
        trace = {}
        result = tce_model.encode_block(texels, fmt, trace)
        fit_inputs = 0
        offset = 0
        for shape in trace["shapes"]:
            fit_inputs |= shape << offset
            offset += 4
        rgb = trace["proj_rgb"]
        starts = [(texels[t][:3]) for t in tce_model.extremes(rgb, range(16))]
        starts += [(texels[t][:4]) for t in tce_model.extremes(trace["proj_rgba"], range(16))]
        for shape in trace["shapes"]:
            for members in tce_model.shape_members(shape):
                starts += [(texels[t][:3]) for t in tce_model.extremes(rgb, members)]
        for colour in starts:
            for value in colour:
                fit_inputs |= value << offset
                offset += 8
        word = 0
        for i in range(16):
            for c in range(4):
                word |= texels[i][c] << (32 * i + 8 * c)
        word |= fmt << 512
        word |= result << 513
        word |= fit_inputs << 641
        word |= 1 << 953
        lines.append("%0239x" % word)
    with open(os.path.join(HERE, "vectors.hex"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("wrote %d blocks" % len(lines))


if __name__ == "__main__":
    main()
