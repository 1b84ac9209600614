#!/usr/bin/env python3
"""SUTTON-TCE reference model

Bit-exact model of the encoder tile and of the engine's stream behaviour.
Every integer operation here is the one that the RTL must reproduce.
"""

import argparse
import random
import sys

# BC7 two-subset shapes 0 to 15, bit i set when texel i is in subset 1
SHAPE_MASKS = [
    0xCCCC, 0x8888, 0xEEEE, 0xECC8, 0xC880, 0xFEEC, 0xFEC8, 0xEC80,
    0xC800, 0xFFEC, 0xFE80, 0xE800, 0xFFE8, 0xFF00, 0xFFF0, 0xF000,
]

# Anchor texel of subset 1 for shapes 0 to 15
SHAPE_ANCHOR1 = 15

# BC7 interpolation weights
WEIGHTS_3BIT = [0, 9, 18, 27, 37, 46, 55, 64]
WEIGHTS_4BIT = [0, 4, 9, 13, 17, 21, 26, 30, 34, 38, 43, 47, 51, 55, 60, 64]

# BC1 line positions and their index codes
WEIGHTS_BC1 = [0, 1, 2, 3]
BC1_CODE = [0, 2, 3, 1]

FORMAT_BC1 = 0
FORMAT_BC7 = 1

KIND_BC1 = "bc1"
KIND_MODE6 = "mode6"
KIND_MODE1 = "mode1"


def bitlen(value):
    return abs(value).bit_length()


def shift_down(vector, bits):
    """Shift a signed vector right until its largest magnitude fits in bits + 1 signed bits."""
    length = max(bitlen(v) for v in vector)
    shift = max(0, length - bits)
    return [v >> shift for v in vector], shift


# ---------------------------------------------------------------------------
# Statistics and principal axis

def block_stats(texels):
    sums = [sum(t[c] for t in texels) for c in range(4)]
    cov = [[0] * 4 for _ in range(4)]
    for c in range(4):
        for d in range(c, 4):
            products = sum(t[c] * t[d] for t in texels)
            cov[c][d] = 16 * products - sums[c] * sums[d]
            cov[d][c] = cov[c][d]
    return sums, cov


def principal_axis(cov, trace=None):
    flat = [cov[c][d] for c in range(4) for d in range(4)]
    length = max(bitlen(v) for v in flat)
    shift = max(0, length - 15)
    matrix = [[cov[c][d] >> shift for d in range(4)] for c in range(4)]

    # Start from the column with the largest diagonal, lowest channel on a tie
    start = 0
    for c in range(1, 4):
        if matrix[c][c] > matrix[start][start]:
            start = c
    column = [matrix[c][start] for c in range(4)]
    axis, _ = shift_down(column, 11)

    steps = [list(axis)]
    for _ in range(4):
        product = [sum(matrix[c][d] * axis[d] for d in range(4)) for c in range(4)]
        if any(product):
            axis, _ = shift_down(product, 11)
        steps.append(list(axis))

    if trace is not None:
        trace["cov_shift"] = shift
        trace["cov_norm"] = matrix
        trace["axis_start_column"] = start
        trace["axis_steps"] = steps
    return axis


def projections(texels, axis):
    rgb = [sum(axis[c] * t[c] for c in range(3)) for t in texels]
    rgba = [rgb[i] + axis[3] * texels[i][3] for i in range(16)]
    return rgb, rgba


def extremes(values, members):
    """Texel numbers of the smallest and largest value, lowest texel on a tie."""
    low = high = None
    for i in members:
        if low is None or values[i] < values[low]:
            low = i
        if high is None or values[i] > values[high]:
            high = i
    return low, high


# ---------------------------------------------------------------------------
# Partition scoring

def shape_members(shape):
    mask = SHAPE_MASKS[shape]
    subset0 = [i for i in range(16) if not (mask >> i) & 1]
    subset1 = [i for i in range(16) if (mask >> i) & 1]
    return subset0, subset1


def shape_weight(shape):
    subset0, subset1 = shape_members(shape)
    return 65536 // (len(subset0) * len(subset1))


def shape_scores(texels, sums):
    scores = []
    for shape in range(16):
        subset0, _ = shape_members(shape)
        count0 = len(subset0)
        energy = 0
        for c in range(3):
            partial = sum(texels[i][c] for i in subset0)
            difference = 16 * partial - count0 * sums[c]
            energy += difference * difference
        scores.append(energy * shape_weight(shape))
    return scores


def best_two_shapes(scores):
    first = 0
    for shape in range(1, 16):
        if scores[shape] > scores[first]:
            first = shape
    second = None
    for shape in range(16):
        if shape == first:
            continue
        if second is None or scores[shape] > scores[second]:
            second = shape
    return first, second


# ---------------------------------------------------------------------------
# Endpoint quantization

def expand5(q):
    return (q << 3) | (q >> 2)


def expand6(q):
    return (q << 2) | (q >> 4)


def nearest_code(value, levels, expand):
    best = 0
    for q in range(levels):
        if abs(expand(q) - value) < abs(expand(best) - value):
            best = q
    return best


def quantize_bc1(endpoints):
    codes = []
    colors = []
    for e in endpoints:
        red = nearest_code(e[0], 32, expand5)
        green = nearest_code(e[1], 64, expand6)
        blue = nearest_code(e[2], 32, expand5)
        codes.append((red << 11) | (green << 5) | blue)
        colors.append([expand5(red), expand6(green), expand5(blue)])
    swapped = codes[0] < codes[1]
    if swapped:
        codes.reverse()
        colors.reverse()
    return {"codes": codes, "colors": colors, "swapped": swapped}


def quantize_mode6(endpoints):
    codes = []
    pbits = []
    colors = []
    for e in endpoints:
        odd = sum(v & 1 for v in e)
        pbit = 1 if odd > 2 else 0
        q = [max(0, v - pbit) >> 1 for v in e]
        codes.append(q)
        pbits.append(pbit)
        colors.append([2 * v + pbit for v in q])
    return {"codes": codes, "pbits": pbits, "colors": colors}


def expand_mode1(q, pbit):
    seven = (q << 1) | pbit
    return (seven << 1) | (seven >> 6)


def quantize_mode1_subset(endpoints):
    best = None
    for pbit in (0, 1):
        codes = []
        colors = []
        error = 0
        for e in endpoints:
            q = [nearest_code(v, 64, lambda code, p=pbit: expand_mode1(code, p)) for v in e]
            c = [expand_mode1(v, pbit) for v in q]
            error += sum((c[k] - e[k]) ** 2 for k in range(3))
            codes.append(q)
            colors.append(c)
        if best is None or error < best["error"]:
            best = {"codes": codes, "pbit": pbit, "colors": colors, "error": error}
    return best


# ---------------------------------------------------------------------------
# Index selection, error and refit

def palette_entry(kind, colors, position):
    low, high = colors
    if kind == KIND_BC1:
        if position == 0:
            return list(low)
        if position == 3:
            return list(high)
        if position == 1:
            return [(2 * low[c] + high[c] + 1) // 3 for c in range(3)]
        return [(low[c] + 2 * high[c] + 1) // 3 for c in range(3)]
    weights = WEIGHTS_4BIT if kind == KIND_MODE6 else WEIGHTS_3BIT
    weight = weights[position]
    return [low[c] + ((weight * (high[c] - low[c]) + 32) >> 6) for c in range(len(low))]


def kind_weights(kind):
    if kind == KIND_BC1:
        return WEIGHTS_BC1, 3
    if kind == KIND_MODE6:
        return WEIGHTS_4BIT, 64
    return WEIGHTS_3BIT, 64


def kind_channels(kind):
    return 4 if kind == KIND_MODE6 else 3


def index_pass(kind, texels, members, colors):
    """Select a line position for each member texel and accumulate error and refit sums."""
    weights, scale = kind_weights(kind)
    channels = kind_channels(kind)
    low, high = colors
    direction = [high[c] - low[c] for c in range(channels)]
    length = sum(d * d for d in direction)
    thresholds = [(weights[j] + weights[j + 1]) * length for j in range(len(weights) - 1)]

    positions = {}
    error = 0
    sums = {"a": 0, "b": 0, "c": 0, "x0": [0] * channels, "x1": [0] * channels}
    for i in members:
        texel = texels[i]
        dot = sum((texel[c] - low[c]) * direction[c] for c in range(channels))
        position = sum(1 for limit in thresholds if 2 * scale * dot > limit)
        positions[i] = position

        entry = palette_entry(kind, colors, position)
        error += sum((texel[c] - entry[c]) ** 2 for c in range(channels))
        if kind == KIND_MODE1:
            error += (255 - texel[3]) ** 2

        weight = weights[position]
        other = scale - weight
        sums["a"] += other * other
        sums["b"] += weight * other
        sums["c"] += weight * weight
        for c in range(channels):
            sums["x0"][c] += other * texel[c]
            sums["x1"][c] += weight * texel[c]
    return positions, error, sums


def round_divide(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def refit(kind, sums, endpoints):
    """Least-squares endpoints for the given positions, rounded to nearest and clamped."""
    _, scale = kind_weights(kind)
    channels = kind_channels(kind)
    a, b, c = sums["a"], sums["b"], sums["c"]
    determinant = a * c - b * b
    if determinant == 0:
        return [list(endpoints[0]), list(endpoints[1])], determinant
    low = []
    high = []
    for k in range(channels):
        x0 = sums["x0"][k]
        x1 = sums["x1"][k]
        n0 = c * x0 - b * x1
        n1 = a * x1 - b * x0
        low.append(min(255, max(0, round_divide(scale * n0, determinant))))
        high.append(min(255, max(0, round_divide(scale * n1, determinant))))
    return [low, high], determinant


def quantize(kind, endpoints):
    if kind == KIND_BC1:
        return quantize_bc1(endpoints)
    if kind == KIND_MODE6:
        return quantize_mode6(endpoints)
    return quantize_mode1_subset(endpoints)


def fit_candidate(kind, texels, subsets, initial, trace=None, label=None):
    """Three index passes with a least-squares refit after the first two.

    subsets is a list of member lists (one for BC1 and mode 6, two for mode 1),
    initial a list of endpoint pairs, one for each subset.
    """
    endpoints = [[list(e[0]), list(e[1])] for e in initial]
    history = []
    for number in range(3):
        quantized = [quantize(kind, e) for e in endpoints]
        positions = {}
        error = 0
        all_sums = []
        for s, members in enumerate(subsets):
            p, e, sums = index_pass(kind, texels, members, quantized[s]["colors"])
            positions.update(p)
            error += e
            all_sums.append(sums)
        step = {"endpoints": [[list(x) for x in e] for e in endpoints],
                "colors": [q["colors"] for q in quantized],
                "positions": [positions[i] for i in range(16)],
                "error": error,
                "sums": all_sums}
        if number < 2:
            refitted = [refit(kind, all_sums[s], endpoints[s]) for s in range(len(subsets))]
            endpoints = [r[0] for r in refitted]
            step["determinants"] = [r[1] for r in refitted]
        history.append(step)
    if trace is not None:
        trace[label or kind] = history
    return {"quantized": quantized, "positions": [positions[i] for i in range(16)], "error": error}


# ---------------------------------------------------------------------------
# Packing

class BitWriter:
    def __init__(self):
        self.value = 0
        self.width = 0

    def put(self, field, bits):
        assert 0 <= field < (1 << bits)
        self.value |= field << self.width
        self.width += bits


def pack_bc1(result):
    quantized = result["quantized"][0]
    word = quantized["codes"][0] | (quantized["codes"][1] << 16)
    for i in range(16):
        word |= BC1_CODE[result["positions"][i]] << (32 + 2 * i)
    return word


def pack_mode6(result):
    quantized = result["quantized"][0]
    codes = [list(c) for c in quantized["codes"]]
    pbits = list(quantized["pbits"])
    indices = list(result["positions"])
    if indices[0] >= 8:
        codes.reverse()
        pbits.reverse()
        indices = [15 - v for v in indices]
    writer = BitWriter()
    writer.put(1 << 6, 7)
    for c in range(4):
        writer.put(codes[0][c], 7)
        writer.put(codes[1][c], 7)
    writer.put(pbits[0], 1)
    writer.put(pbits[1], 1)
    writer.put(indices[0], 3)
    for i in range(1, 16):
        writer.put(indices[i], 4)
    assert writer.width == 128
    return writer.value


def pack_mode1(result, shape):
    subsets = shape_members(shape)
    indices = list(result["positions"])
    codes = []
    pbits = []
    for s, members in enumerate(subsets):
        quantized = result["quantized"][s]
        pair = [list(c) for c in quantized["codes"]]
        anchor = 0 if s == 0 else SHAPE_ANCHOR1
        if indices[anchor] >= 4:
            pair.reverse()
            for i in members:
                indices[i] = 7 - indices[i]
        codes.append(pair)
        pbits.append(quantized["pbit"])
    writer = BitWriter()
    writer.put(0b10, 2)
    writer.put(shape, 6)
    for c in range(3):
        for s in range(2):
            writer.put(codes[s][0][c], 6)
            writer.put(codes[s][1][c], 6)
    writer.put(pbits[0], 1)
    writer.put(pbits[1], 1)
    for i in range(16):
        bits = 2 if i in (0, SHAPE_ANCHOR1) else 3
        writer.put(indices[i], bits)
    assert writer.width == 128
    return writer.value


# ---------------------------------------------------------------------------
# Tile

def encode_block(texels, fmt, trace=None):
    """Encode one block of 16 RGBA8 texels (texel i at row i // 4, column i % 4)."""
    sums, cov = block_stats(texels)
    axis = principal_axis(cov, trace)
    rgb, rgba = projections(texels, axis)
    scores = shape_scores(texels, sums)
    first, second = best_two_shapes(scores)

    everything = list(range(16))
    low, high = extremes(rgb, everything)
    bc1_start = [[texels[low][:3], texels[high][:3]]]
    low, high = extremes(rgba, everything)
    mode6_start = [[texels[low][:4], texels[high][:4]]]

    shape_results = []
    for shape in (first, second):
        starts = []
        for members in shape_members(shape):
            low, high = extremes(rgb, members)
            starts.append([texels[low][:3], texels[high][:3]])
        result = fit_candidate(KIND_MODE1, texels, list(shape_members(shape)), starts, trace,
                               "mode1_shape%d" % shape)
        shape_results.append((shape, result))

    bc1 = fit_candidate(KIND_BC1, texels, [everything], bc1_start, trace)
    mode6 = fit_candidate(KIND_MODE6, texels, [everything], mode6_start, trace)

    # Order the BC7 candidates so that the first of equal errors wins
    shape_results.sort(key=lambda item: item[0])
    choice = None
    for shape, result in shape_results:
        if choice is None or result["error"] < choice[2]:
            choice = (KIND_MODE1, shape, result["error"], result)
    if mode6["error"] < choice[2]:
        choice = (KIND_MODE6, None, mode6["error"], mode6)

    if trace is not None:
        trace["sums"] = sums
        trace["cov"] = cov
        trace["axis"] = axis
        trace["proj_rgb"] = rgb
        trace["proj_rgba"] = rgba
        trace["scores"] = scores
        trace["shapes"] = [first, second]
        trace["errors"] = {"bc1": bc1["error"], "mode6": mode6["error"],
                           "shape%d" % shape_results[0][0]: shape_results[0][1]["error"],
                           "shape%d" % shape_results[1][0]: shape_results[1][1]["error"]}
        trace["choice"] = [choice[0], choice[1]]

    if fmt == FORMAT_BC1:
        return pack_bc1(bc1)
    if choice[0] == KIND_MODE6:
        return pack_mode6(choice[3])
    return pack_mode1(choice[3], choice[1])


# ---------------------------------------------------------------------------
# Decoders, used only to check the packing and the error sums

def decode_bc1(word):
    codes = [word & 0xFFFF, (word >> 16) & 0xFFFF]
    colors = [[expand5(c >> 11), expand6((c >> 5) & 63), expand5(c & 31)] for c in codes]
    if codes[0] > codes[1]:
        palette = [colors[0], colors[1],
                   [(2 * colors[0][c] + colors[1][c] + 1) // 3 for c in range(3)],
                   [(colors[0][c] + 2 * colors[1][c] + 1) // 3 for c in range(3)]]
    else:
        palette = [colors[0], colors[1],
                   [(colors[0][c] + colors[1][c]) // 2 for c in range(3)],
                   [0, 0, 0]]
    return [palette[(word >> (32 + 2 * i)) & 3] for i in range(16)]


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def get(self, bits):
        field = (self.value >> self.position) & ((1 << bits) - 1)
        self.position += bits
        return field


def decode_bc7(word):
    reader = BitReader(word)
    if word & 0x7F == 0x40:
        reader.get(7)
        raw = [[0, 0] for _ in range(4)]
        for c in range(4):
            raw[c][0] = reader.get(7)
            raw[c][1] = reader.get(7)
        pbits = [reader.get(1), reader.get(1)]
        indices = [reader.get(3)] + [reader.get(4) for _ in range(15)]
        ends = [[(raw[c][e] << 1) | pbits[e] for c in range(4)] for e in range(2)]
        out = []
        for i in range(16):
            w = WEIGHTS_4BIT[indices[i]]
            out.append([(ends[0][c] * (64 - w) + ends[1][c] * w + 32) >> 6 for c in range(4)])
        return out
    if word & 3 == 2:
        reader.get(2)
        shape = reader.get(6)
        raw = [[[0] * 3 for _ in range(2)] for _ in range(2)]
        for c in range(3):
            for s in range(2):
                raw[s][0][c] = reader.get(6)
                raw[s][1][c] = reader.get(6)
        pbits = [reader.get(1), reader.get(1)]
        indices = [reader.get(2 if i in (0, SHAPE_ANCHOR1) else 3) for i in range(16)]
        out = []
        for i in range(16):
            s = (SHAPE_MASKS[shape] >> i) & 1
            ends = [[expand_mode1(raw[s][e][c], pbits[s]) for c in range(3)] for e in range(2)]
            w = WEIGHTS_3BIT[indices[i]]
            out.append([(ends[0][c] * (64 - w) + ends[1][c] * w + 32) >> 6 for c in range(3)] + [255])
        return out
    raise ValueError("mode not produced by this encoder")


def check_block(texels, fmt):
    """Encode, decode and compare the decoded error with the encoder's own sum."""
    trace = {}
    word = encode_block(texels, fmt, trace)
    if fmt == FORMAT_BC1:
        decoded = decode_bc1(word)
        error = sum((texels[i][c] - decoded[i][c]) ** 2 for i in range(16) for c in range(3))
        expected = trace["errors"]["bc1"]
    else:
        decoded = decode_bc7(word)
        error = sum((texels[i][c] - decoded[i][c]) ** 2 for i in range(16) for c in range(4))
        expected = min(v for k, v in trace["errors"].items() if k != "bc1")
    return word, error, expected


# ---------------------------------------------------------------------------
# Engine stream behaviour

DEFAULT_CONFIG = (FORMAT_BC1, 128, 0)


def parse_config(data):
    fmt = data & 1
    width = (data >> 8) & 0x7F
    tag = (data >> 16) & 0xFF
    return fmt, (width if width else 128), tag


def beat_texels(data):
    return [[(data >> (32 * k + 8 * c)) & 0xFF for c in range(4)] for k in range(4)]


def engine(beats):
    """Turn input beats (tuser, tdata) into output beats (tdata, tkeep, tlast, tuser)."""
    pending = DEFAULT_CONFIG
    outputs = []
    strip_rows = None
    config = None
    count = 0
    for user, data in beats:
        if user:
            pending = parse_config(data)
            continue
        if strip_rows is None:
            config = pending
            strip_rows = []
            count = 0
        strip_rows.append(data)
        count += 1
        if count == 4 * config[1]:
            fmt, width, tag = config
            for block in range(width):
                texels = []
                for row in range(4):
                    texels.extend(beat_texels(strip_rows[row * width + block]))
                word = encode_block(texels, fmt)
                keep = 0x00FF if fmt == FORMAT_BC1 else 0xFFFF
                outputs.append((word, keep, 1 if block == width - 1 else 0, tag))
            strip_rows = None
    return outputs


# ---------------------------------------------------------------------------
# Block generators for the test cases

def solid_block(rng):
    colour = [rng.randrange(256) for _ in range(3)] + [255]
    return [list(colour) for _ in range(16)]


def two_colour_block(rng):
    a = [rng.randrange(256) for _ in range(3)] + [255]
    b = [rng.randrange(256) for _ in range(3)] + [255]
    mask = SHAPE_MASKS[rng.randrange(16)]
    return [list(b if (mask >> i) & 1 else a) for i in range(16)]


def gradient_block(rng):
    start = [rng.randrange(256) for _ in range(4)]
    step_x = [rng.randrange(-20, 21) for _ in range(4)]
    step_y = [rng.randrange(-20, 21) for _ in range(4)]
    opaque = rng.random() < 0.6
    texels = []
    for i in range(16):
        row, column = divmod(i, 4)
        t = [min(255, max(0, start[c] + step_x[c] * column + step_y[c] * row)) for c in range(4)]
        if opaque:
            t[3] = 255
        texels.append(t)
    return texels


def alpha_block(rng):
    texels = []
    for i in range(16):
        t = [rng.randrange(256) for _ in range(3)] + [rng.choice([0, 64, 128, 200, 255])]
        texels.append(t)
    return texels


def noise_block(rng):
    return [[rng.randrange(256) for _ in range(3)] + [255] for _ in range(16)]


def tie_blocks():
    white = [[255, 255, 255, 255] for _ in range(16)]
    black = [[0, 0, 0, 255] for _ in range(16)]
    clear = [[0, 0, 0, 0] for _ in range(16)]
    return [white, black, clear]


GENERATORS = [solid_block, two_colour_block, gradient_block, alpha_block, noise_block]


def random_block(rng):
    return rng.choice(GENERATORS)(rng)


def self_check(count, seed):
    rng = random.Random(seed)
    blocks = tie_blocks() + [random_block(rng) for _ in range(count)]
    for number, texels in enumerate(blocks):
        for fmt in (FORMAT_BC1, FORMAT_BC7):
            word, decoded_error, encoder_error = check_block(texels, fmt)
            if decoded_error != encoder_error:
                print("block %d format %d: decoded error %d, encoder error %d"
                      % (number, fmt, decoded_error, encoder_error))
                return 1
    print("self check: %d blocks in both formats, decoded errors equal the encoder's" % len(blocks))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="encode, decode and compare errors")
    check.add_argument("--count", type=int, default=300)
    check.add_argument("--seed", type=int, default=1)
    trace = sub.add_parser("trace", help="print every intermediate value of one block")
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--format", type=int, default=1)
    args = parser.parse_args(argv)

    if args.command == "check":
        return self_check(args.count, args.seed)
    if args.command == "trace":
        rng = random.Random(args.seed)
        texels = random_block(rng)
        record = {}
        word = encode_block(texels, args.format, record)
        print("texels", texels)
        for key, value in record.items():
            print(key, value)
        print("result %032x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
