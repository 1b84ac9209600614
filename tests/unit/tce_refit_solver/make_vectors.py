#!/usr/bin/env python3
"""Write the refit solver test vectors from the sums that the reference model forms."""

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
        assert 0 <= value < (1 << bits), (value, bits)
        word |= value << offset
        offset += bits
    return word


def subset_sums(kind, texels, members, positions):
    """The solver's inputs: count, weight sum, square sum, texel sums and product sums."""
    weights, _ = tce_model.kind_weights(kind)
    w = [weights[positions[i]] for i in members]
    channels = [[texels[i][c] for i in members] for c in range(4)]
    return (len(members), sum(w), sum(v * v for v in w),
            [sum(values) for values in channels],
            [sum(a * b for a, b in zip(w, values)) for values in channels])


def record(kind, count, weight, square, texel_sums, product_sums, sums, endpoints, alpha):
    channels = [3] if alpha else [0, 1, 2]
    solved, determinant = tce_model.refit(kind, sums, endpoints)
    low = [solved[0][c] for c in channels] + [0] * (3 - len(channels))
    high = [solved[1][c] for c in channels] + [0] * (3 - len(channels))
    texel_sums = [texel_sums[c] for c in channels] + [0] * (3 - len(channels))
    product_sums = [product_sums[c] for c in channels] + [0] * (3 - len(channels))
    inputs = pack([(1 if kind == tce_model.KIND_BC1 else 0, 1), (count, 5), (weight, 11), (square, 17)]
                  + [(v, 12) for v in texel_sums] + [(v, 18) for v in product_sums])
    singular = 1 if determinant == 0 else 0
    expected = pack([(v, 8) for v in low] + [(v, 8) for v in high] + [(singular, 1)])
    return inputs | expected << 128


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 250
    rng = random.Random(3)
    blocks = tce_model.tie_blocks() + [tce_model.random_block(rng) for _ in range(count)]
    lines = []
    for texels in blocks:
        trace = {}
        tce_model.encode_block(texels, tce_model.FORMAT_BC7, trace)
        for label, history in trace.items():
            if label not in ("bc1", "mode6") and not label.startswith("mode1_shape"):
                continue
            if label == "bc1":
                kind, subsets = tce_model.KIND_BC1, [list(range(16))]
            elif label == "mode6":
                kind, subsets = tce_model.KIND_MODE6, [list(range(16))]
            else:
                kind, subsets = tce_model.KIND_MODE1, list(tce_model.shape_members(int(label[11:])))
            for step in history[:2]:
                for s, members in enumerate(subsets):
                    n, w, c, texel_sums, product_sums = subset_sums(kind, texels, members, step["positions"])
                    sums = step["sums"][s]
                    lines.append(record(kind, n, w, c, texel_sums, product_sums, sums, step["endpoints"][s], False))
                    if kind == tce_model.KIND_MODE6:
                        lines.append(record(kind, n, w, c, texel_sums, product_sums, sums, step["endpoints"][s], True))
    with open(os.path.join(HERE, "vectors.hex"), "w") as out:
        for line in lines:
            out.write("%064x\n" % (line | 1 << 255))
    print("wrote %d solves to %s" % (len(lines), os.path.join(HERE, "vectors.hex")))


if __name__ == "__main__":
    main()
