#!/usr/bin/env python3
"""Write the tce_endpoint_fit test vectors from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import tce_model  # noqa: E402


def pack(fields):
    """Pack (value, bits) pairs, the first pair lowest."""
    word = 0
    offset = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits)
        word |= value << offset
        offset += bits
    return word, offset


def color(texel, channels):
    return pack([(texel[c], 8) for c in range(channels)])[0]


def fit_inputs(texels):
    """The front half's outputs for one block, as encode_block() forms them."""
    sums, cov = tce_model.block_stats(texels)
    axis = tce_model.principal_axis(cov)
    rgb, rgba = tce_model.projections(texels, axis)
    first, second = tce_model.best_two_shapes(tce_model.shape_scores(texels, sums))
    everything = list(range(16))
    low, high = tce_model.extremes(rgb, everything)
    bc1 = color(texels[low], 3) | color(texels[high], 3) << 24
    low, high = tce_model.extremes(rgba, everything)
    mode6 = color(texels[low], 4) | color(texels[high], 4) << 32
    starts = []
    for shape in (first, second):
        word = 0
        for s, members in enumerate(tce_model.shape_members(shape)):
            low, high = tce_model.extremes(rgb, members)
            word |= (color(texels[low], 3) | color(texels[high], 3) << 24) << (48 * s)
        starts.append(word)
    return bc1, mode6, first, second, starts[0], starts[1]


def blocks(count, seed):
    rng = random.Random(seed)
    result = tce_model.tie_blocks()
    for mask in tce_model.SHAPE_MASKS:
        result.append([[255, 255, 255, 255] if (mask >> i) & 1 else [0, 0, 0, 255] for i in range(16)])
    result += [tce_model.random_block(rng) for _ in range(count)]
    return result


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 2000
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    path = os.path.join(HERE, "vectors.hex")
    every = blocks(count, seed)
    with open(path, "w") as out:
        for texels in every:
            bc1, mode6, first, second, first_start, second_start = fit_inputs(texels)
            texel_word = pack([(color(t, 4), 32) for t in texels])[0]
            word, width = pack([(texel_word, 512), (bc1, 48), (mode6, 64), (first, 4), (second, 4),
                                (first_start, 96), (second_start, 96),
                                (tce_model.encode_block(texels, tce_model.FORMAT_BC1), 64),
                                (tce_model.encode_block(texels, tce_model.FORMAT_BC7), 128)])
            out.write("%0256x\n" % (word | 1 << 1023))
    print("wrote %d blocks to %s" % (len(every), path))


if __name__ == "__main__":
    main()
