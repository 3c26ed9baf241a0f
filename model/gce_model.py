#!/usr/bin/env python3
"""Bit-accurate reference model of the Icefish-GCE pixel path."""

import argparse
import sys
from fractions import Fraction

TILE = 32
GRID_WORDS = 51
GUARANTEED_SPACING = 56 * 256       # neighbouring nodes, in line and in sample
FILL_BEATS = 256
LINE_TILE_MOD = 1 << 16
MASK32 = 0xFFFFFFFF


# COEFFICIENT TABLE

def cubic_weight(x):
    x = abs(Fraction(x))
    if x <= 1:
        return Fraction(3, 2) * x ** 3 - Fraction(5, 2) * x ** 2 + 1
    if x < 2:
        return Fraction(-1, 2) * x ** 3 + Fraction(5, 2) * x ** 2 - 4 * x + 2
    return Fraction(0)


def round_half_up(value):
    return (value + Fraction(1, 2)).__floor__()


def coef(phase, coef_w):
    frac_bits = coef_w - 2
    t = Fraction(phase, 64)
    weights = [cubic_weight(1 + t), cubic_weight(t), cubic_weight(1 - t), cubic_weight(2 - t)]
    c = [round_half_up(w * (1 << frac_bits)) for w in weights]
    error = (1 << frac_bits) - sum(c)
    if phase < 32:
        c[1] += error
    else:
        c[2] += error
    return c


_coef_cache = {}


def coef_table(coef_w):
    if not 8 <= coef_w <= 12:
        raise ValueError(f"COEF_W {coef_w} outside 8..12")
    if coef_w not in _coef_cache:
        _coef_cache[coef_w] = [coef(p, coef_w) for p in range(64)]
    return _coef_cache[coef_w]


# SOURCE IMAGE

def source_pixel(band, line, sample):
    """Test image seen through the DMA: line is taken modulo 2^21, as the DMA counts line tiles modulo 2^16."""
    line &= (TILE * LINE_TILE_MOD) - 1
    x = (line * 0x9E3779B1 + sample * 0x85EBCA77 + band * 0xC2B2AE3D) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    radiance = x & 0xFFF
    flags = (x >> 12) & 0xF if (x >> 27) == 0 else 0
    return (flags << 12) | radiance


# GRID AND POSITION

def interpolate(nodes, y, x):
    """Bilinear position of output pixel (y, x) from a 5x5 lattice of (line, sample) nodes, floored."""
    r, fy = divmod(y, 8)
    c, fx = divmod(x, 8)
    result = []
    for k in range(2):
        s = (nodes[r][c][k] * (8 - fx) * (8 - fy)
             + nodes[r][c + 1][k] * fx * (8 - fy)
             + nodes[r + 1][c][k] * (8 - fx) * fy
             + nodes[r + 1][c + 1][k] * fx * fy)
        result.append(s >> 6)
    return tuple(result)


def node_spacing(nodes):
    """Largest line or sample distance between neighbouring nodes of the lattice, times 256."""
    spacing = 0
    for r in range(5):
        for c in range(5):
            for r2, c2 in ((r, c + 1), (r + 1, c)):
                if r2 < 5 and c2 < 5:
                    for k in range(2):
                        spacing = max(spacing, abs(nodes[r][c][k] - nodes[r2][c2][k]))
    return spacing


def spacing_guaranteed(nodes):
    return node_spacing(nodes) <= GUARANTEED_SPACING


def clamp_position(line, sample, img_samples, img_lines):
    line = min(max(line, 256), 256 * (img_lines - 3))
    sample = min(max(sample, 256), 256 * (img_samples - 3))
    return line, sample


def window(line, sample):
    """Window origin and filter phases of a clamped position."""
    return (line >> 8) - 1, (sample >> 8) - 1, (line >> 2) & 63, (sample >> 2) & 63


def tile_id(band, line_tile, sample_tile):
    return (band << 25) | ((line_tile % LINE_TILE_MOD) << 9) | sample_tile


def window_tiles(band, origin_line, origin_sample):
    ids = set()
    for line in (origin_line, origin_line + 3):
        for sample in (origin_sample, origin_sample + 3):
            ids.add(tile_id(band, line // TILE, sample // TILE))
    return ids


def request_word(slot, band, line_tile, sample_tile):
    return (slot << 27) | tile_id(band, line_tile, sample_tile)


def decode_request(word):
    return {"slot": (word >> 27) & 7, "band": (word >> 25) & 3,
            "line_tile": (word >> 9) & 0xFFFF, "sample_tile": word & 0x1FF}


# OUTPUT PIXEL

def output_pixel(band, line, sample, coef_w, source=source_pixel):
    frac_bits = coef_w - 2
    table = coef_table(coef_w)
    origin_line, origin_sample, py, px = window(line, sample)
    cx = table[px]
    cy = table[py]
    pixels = [[source(band, origin_line + m, origin_sample + n) for n in range(4)] for m in range(4)]
    total = 0
    for m in range(4):
        row = sum(cx[n] * (pixels[m][n] & 0xFFF) for n in range(4))
        total += cy[m] * row
    radiance = (total + (1 << (2 * frac_bits - 1))) >> (2 * frac_bits)
    radiance = min(max(radiance, 0), 4095)
    flags = (pixels[1][1] | pixels[1][2] | pixels[2][1] | pixels[2][2]) >> 12
    return (flags << 12) | radiance


def tile_positions(nodes, img_samples, img_lines):
    return [[clamp_position(*interpolate(nodes, y, x), img_samples, img_lines) for x in range(TILE)]
            for y in range(TILE)]


def tile_pixels(band, nodes, img_samples, img_lines, coef_w, source=source_pixel):
    pixels = []
    for row in tile_positions(nodes, img_samples, img_lines):
        for line, sample in row:
            pixels.append(output_pixel(band, line, sample, coef_w, source))
    return pixels


def tile_sources(band, nodes, img_samples, img_lines):
    """Source tiles that some window of the output tile reads."""
    ids = set()
    for row in tile_positions(nodes, img_samples, img_lines):
        for line, sample in row:
            origin_line, origin_sample, _, _ = window(line, sample)
            ids |= window_tiles(band, origin_line, origin_sample)
    return ids


def walk_tiles(band, nodes, img_samples, img_lines):
    """Source tiles of each window, in walk order."""
    walk = []
    for row in tile_positions(nodes, img_samples, img_lines):
        for line, sample in row:
            origin_line, origin_sample, _, _ = window(line, sample)
            walk.append(window_tiles(band, origin_line, origin_sample))
    return walk


def busiest_group(walk, length=5):
    """Most source tiles that the windows of any `length` consecutive pixels touch, and where the first such group
    starts."""
    best, start = 0, 0
    for first in range(len(walk) - length + 1):
        count = len(set().union(*walk[first:first + length]))
        if count > best:
            best, start = count, first
    return best, start


def footprint(nodes, img_samples, img_lines):
    """Line and sample tile range of every window, from the clamped node extremes (line range before the wrap)."""
    clamped = [clamp_position(line, sample, img_samples, img_lines) for row in nodes for line, sample in row]
    lines = [line for line, _ in clamped]
    samples = [sample for _, sample in clamped]
    return ((min(lines) >> 8) - 1) // TILE, ((max(lines) >> 8) + 2) // TILE, \
           ((min(samples) >> 8) - 1) // TILE, ((max(samples) >> 8) + 2) // TILE


# STREAM FORMATS

def grid_packet(band, tag, nodes):
    words = [((band & 3) << 30) | (tag & 0x3FFFFFFF)]
    for row in nodes:
        for line, sample in row:
            words.append(line & MASK32)
            words.append(sample & MASK32)
    return words


def fill_packet(band, line_tile, sample_tile, source=source_pixel):
    beats = []
    for beat in range(FILL_BEATS):
        line = TILE * (line_tile % LINE_TILE_MOD) + beat // 8
        data = 0
        for k in range(4):
            sample = TILE * sample_tile + 4 * (beat % 8) + k
            data |= source(band, line, sample) << (16 * k)
        beats.append(data)
    return beats


def affine_nodes(line0, sample0, line_step=(0.0, 1.0), sample_step=(1.0, 0.0)):
    """Nodes of an output tile whose pixel (y, x) maps to line0 + y*dl_dy + x*dl_dx and likewise for sample."""
    nodes = []
    for r in range(5):
        row = []
        for c in range(5):
            y, x = 8 * r, 8 * c
            line = line0 + y * line_step[1] + x * line_step[0]
            sample = sample0 + y * sample_step[1] + x * sample_step[0]
            row.append((round(line * 256), round(sample * 256)))
        nodes.append(row)
    return nodes


# SELF-TEST

def selftest():
    results = []

    def check(name, got, expected):
        results.append(got == expected)
        if got != expected:
            print(f"FAIL {name}: expected {expected!r}, got {got!r}")

    # Coefficients
    check("coef(0), COEF_W 10", coef_table(10)[0], [0, 256, 0, 0])
    check("coef(3), COEF_W 10, sum corrected in c[1]", coef_table(10)[3], [-5, 254, 7, 0])
    check("coef(5), COEF_W 10, rounded", coef_table(10)[5], [-8, 252, 13, -1])
    check("coef(16), COEF_W 10", coef_table(10)[16], [-18, 222, 58, -6])
    check("coef(32), COEF_W 10", coef_table(10)[32], [-16, 144, 144, -16])
    check("coef(32), COEF_W 8", coef_table(8)[32], [-4, 36, 36, -4])
    for coef_w in range(8, 13):
        sums = {sum(c) for c in coef_table(coef_w)}
        check(f"coefficient sums, COEF_W {coef_w}", sums, {1 << (coef_w - 2)})
        limit = 1 << (coef_w - 1)
        in_range = all(-limit <= v < limit for c in coef_table(coef_w) for v in c)
        check(f"coefficients fit, COEF_W {coef_w}", in_range, True)
    mirrored = all(coef_table(10)[p] == coef_table(10)[64 - p][::-1] for p in range(1, 64) if p != 32)
    check("coefficients mirror about phase 32", mirrored, True)

    # Interpolation and clamp
    edge = [[(256 * 500, 256 * (-4 + 8 * c)) for c in range(5)] for _ in range(5)]
    check("pixel 6 of a cell from -4 to +4", interpolate(edge, 0, 6), (256 * 500, 512))
    check("clamp of sample -2", clamp_position(256 * 500, -512, 1000, 3200), (256 * 500, 256))
    check("line 3198.5 with 3200 lines", clamp_position(818816, 2560, 12000, 3200), (256 * 3197, 2560))
    check("last-line window", window(256 * 3197, 2560), (3196, 9, 0, 0))
    check("last-line tiles", window_tiles(0, 3196, 9), {tile_id(0, 99, 0)})
    floor_nodes = [[(0, 0)] * 5 for _ in range(5)]
    floor_nodes[0][0] = (-1, 0)
    check("floor of a negative sum", interpolate(floor_nodes, 0, 1), (-1, 0))
    check("window straddling four tiles", window_tiles(1, 30, 62), {tile_id(1, t, u) for t in (0, 1) for u in (1, 2)})

    # Node spacing
    unit = affine_nodes(1000.5, 2000.25)
    check("unit grid spacing", node_spacing(unit), 8 * 256)
    stretched = [row[:] for row in unit]
    stretched[0][1] = (stretched[0][1][0], stretched[0][1][1] + 256 * 50)
    check("one node moved 50 samples", node_spacing(stretched), 58 * 256)
    check("58 pixels is outside the guaranteed range", spacing_guaranteed(stretched), False)
    check("56 pixels is inside", spacing_guaranteed(affine_nodes(10.0, 10.0, sample_step=(7.0, 0.0))), True)
    unit_walk = walk_tiles(0, unit, 12000, 0x7FFFFF)
    check("five unit-scale windows at most four tiles", busiest_group(unit_walk)[0] <= 4, True)
    corner = walk_tiles(1, affine_nodes(31.0, 31.0), 12000, 0x7FFFFF)[0]
    check("a window on a tile corner", len(corner), 4)

    # Request word
    check("request word", request_word(5, 2, 0x1234, 0x1AB), 0x2C2469AB)
    check("request word decode", decode_request(0x2C2469AB),
          {"slot": 5, "band": 2, "line_tile": 0x1234, "sample_tile": 0x1AB})
    check("line tile wrap", tile_id(0, 65536 + 3, 1), tile_id(0, 3, 1))

    # Output pixel
    flat = lambda band, line, sample: 1234
    check("flat image stays flat", {output_pixel(0, 256 * 40 + p * 4, 256 * 50 + q * 4, 10, flat)
                                    for p in range(0, 64, 7) for q in range(0, 64, 5)}, {1234})
    check("phase 0 gives the centre pixel", output_pixel(3, 256 * 40, 256 * 50, 10),
          source_pixel(3, 40, 50) & 0xFFF | (
              (source_pixel(3, 40, 50) | source_pixel(3, 40, 51) | source_pixel(3, 41, 50)
               | source_pixel(3, 41, 51)) & 0xF000))

    def patch(values, flags=None):
        def source(band, line, sample):
            value = values.get((line - 39, sample - 49), 0)
            return value | (flags.get((line - 39, sample - 49), 0) << 12 if flags else 0)
        return source

    half = patch({(1, 0): 1, (1, 1): 1})
    check("half rounds up", output_pixel(0, 256 * 40, 256 * 50 + 128, 10, half), 1)
    bright = patch({(m, n): 4095 for m in (1, 2) for n in (1, 2)})
    check("overshoot clamps to 4095", output_pixel(0, 256 * 40 + 128, 256 * 50 + 128, 10, bright), 4095)
    dark = patch({(m, n): 4095 for m in range(4) for n in range(4) if not (m in (1, 2) and n in (1, 2))})
    check("undershoot clamps to 0", output_pixel(0, 256 * 40 + 128, 256 * 50 + 128, 10, dark), 0)
    corner_flag = patch({}, {(0, 0): 0xF, (3, 3): 0xF, (2, 2): 0x4})
    check("flags from the centre 2x2 only", output_pixel(0, 256 * 40, 256 * 50, 10, corner_flag), 0x4000)

    # Stream formats
    packet = grid_packet(2, 0x123, edge)
    check("grid packet length", len(packet), GRID_WORDS)
    check("grid header", packet[0], 0x80000123)
    check("negative node word", packet[2], 0xFFFFFC00)
    beats = fill_packet(1, 7, 3)
    check("fill beat 9, sample 2", (beats[9] >> 32) & 0xFFFF, source_pixel(1, 7 * 32 + 1, 3 * 32 + 6))

    passed = sum(results)
    failed = len(results) - passed
    print(f"selftest: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-computed cases")
    parser.add_argument("--coef-w", type=int, default=10)
    parser.add_argument("--table", action="store_true", help="print the coefficient table")
    args = parser.parse_args()
    if args.table:
        for phase, c in enumerate(coef_table(args.coef_w)):
            print(phase, *c)
    if args.selftest:
        return 0 if selftest() else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
