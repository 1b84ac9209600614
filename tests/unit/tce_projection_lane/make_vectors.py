#!/usr/bin/env python3
"""Write the index pass test vectors (pass setup and one projection lane) from the reference model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import tce_model  # noqa: E402

CANDIDATE = {"bc1": 0, "mode6": 1}


def pack(fields):
    word = 0
    offset = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits), (value, bits)
        word |= value << offset
        offset += bits
    return word


def texel_error(kind, texel, colors, position):
    """One texel's share of the pass error, as index_pass() adds it up."""
    entry = tce_model.palette_entry(kind, colors, position)
    channels = tce_model.kind_channels(kind)
    error = sum((texel[c] - entry[c]) ** 2 for c in range(channels))
    if kind == tce_model.KIND_MODE1:
        error += (255 - texel[3]) ** 2
    return error


def pass_record(label, texels, step):
    if label in CANDIDATE:
        candidate = CANDIDATE[label]
        kind = tce_model.KIND_BC1 if candidate == 0 else tce_model.KIND_MODE6
        mask = 0
    else:
        candidate = 2
        kind = tce_model.KIND_MODE1
        mask = tce_model.SHAPE_MASKS[int(label[11:])]
    colors = []
    for s in range(2):
        if s < len(step["colors"]):
            pair = step["colors"][s]
        else:
            pair = [[0, 0, 0, 0], [0, 0, 0, 0]]
        for e in range(2):
            channel = list(pair[e]) + ([255] if kind == tce_model.KIND_MODE1 else [0]) * (4 - len(pair[e]))
            colors.append(channel)
    positions = step["positions"]
    errors = []
    for i in range(16):
        s = (mask >> i) & 1
        pair = step["colors"][s]
        errors.append(texel_error(kind, texels[i], pair, positions[i]))
    return pack([(v, 8) for color in colors for v in color]
                + [(candidate, 2), (mask, 16)]
                + [(v, 8) for t in texels for v in t]
                + [(p, 4) for p in positions]
                + [(e, 18) for e in errors])


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 150
    rng = random.Random(11)
    blocks = tce_model.tie_blocks() + [tce_model.random_block(rng) for _ in range(count)]
    lines = []
    for texels in blocks:
        trace = {}
        tce_model.encode_block(texels, tce_model.FORMAT_BC7, trace)
        for label, history in trace.items():
            if label in CANDIDATE or label.startswith("mode1_shape"):
                for step in history:
                    lines.append(pass_record(label, texels, step))
    with open(os.path.join(HERE, "vectors.hex"), "w") as out:
        for line in lines:
            out.write("%0256x\n" % (line | 1 << 1023))
    print("wrote %d passes to %s" % (len(lines), os.path.join(HERE, "vectors.hex")))


if __name__ == "__main__":
    main()
