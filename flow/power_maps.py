#!/usr/bin/env python3
# ==========================================================================
# power_maps.py : PNG maps of supply IR drop and EM ratio
# ==========================================================================

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy as np

import check_em

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Palette: white, black, empty, over the limit, then the colour scale from
# low to high. Indexed pixels keep the pictures small enough to commit.
STOPS = np.array([
    (49, 54, 149),
    (69, 117, 180),
    (116, 173, 209),
    (171, 217, 233),
    (254, 224, 144),
    (253, 174, 97),
    (244, 109, 67),
    (215, 48, 39),
])
WHITE, BLACK, EMPTY, OVER = 0, 1, 2, 3
FIRST_LEVEL = 4
LEVELS = 64
position = np.linspace(0, len(STOPS) - 1, LEVELS)
below = np.minimum(position.astype(int), len(STOPS) - 2)
share = (position - below)[:, None]
PALETTE = np.vstack([
    [(255, 255, 255), (0, 0, 0), (225, 225, 225), (160, 0, 160)],
    STOPS[below] * (1 - share) + STOPS[below + 1] * share,
]).astype(np.uint8)

# 3 x 5 glyphs for the labels
GLYPHS = {
    "0": ["###", "#.#", "#.#", "#.#", "###"],
    "1": [".#.", "##.", ".#.", ".#.", "###"],
    "2": ["###", "..#", "###", "#..", "###"],
    "3": ["###", "..#", "###", "..#", "###"],
    "4": ["#.#", "#.#", "###", "..#", "..#"],
    "5": ["###", "#..", "###", "..#", "###"],
    "6": ["###", "#..", "###", "#.#", "###"],
    "7": ["###", "..#", "..#", "..#", "..#"],
    "8": ["###", "#.#", "###", "#.#", "###"],
    "9": ["###", "#.#", "###", "..#", "###"],
    ".": ["...", "...", "...", "...", ".#."],
    "%": ["#.#", "..#", ".#.", "#..", "#.#"],
    "m": [".....", ".....", "####.", "#.#.#", "#.#.#"],
    "V": ["#.#", "#.#", "#.#", "#.#", ".#."],
    "D": ["##.", "#.#", "#.#", "#.#", "##."],
    "S": ["###", "#..", "###", "..#", "###"],
    ">": ["#..", ".#.", "..#", ".#.", "#.."],
    " ": ["...", "...", "...", "...", "..."],
}
TEXT_SCALE = 3


def read_voltages(path):
    points = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise check_em.InputError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [word.strip() for word in header] != VOLTAGE_HEADER:
            raise check_em.InputError("%s: missing or unexpected header" % path)
        for row in reader:
            where = "%s:%d" % (path, reader.line_num)
            if len(row) != 6:
                raise check_em.InputError("%s: unparsed line %r" % (where, ",".join(row)))
            points.append([check_em.number(row[index], where) for index in (3, 4, 5)])
    if not points:
        raise check_em.InputError("%s has no terminals" % path)
    return np.array(points)


# --------------------------------------------------------------------------
# Raster and colour
# --------------------------------------------------------------------------
def raster(die, width, x, y, values):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    columns = np.clip(((x - die[0]) * scale).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - ((y - die[1]) * scale).astype(int), 0, height - 1)
    panel = np.full((height, width), np.nan)
    np.fmax.at(panel, (rows, columns), values)

    # Pixels between samples take the largest neighbour, a few pixels deep
    for _ in range(3):
        empty = np.isnan(panel)
        if not empty.any():
            break
        padded = np.pad(panel, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            largest = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        largest[np.isinf(largest)] = np.nan
        panel[empty] = largest[empty]
    return panel


def colour(panel, top):
    index = np.full(panel.shape, EMPTY, dtype=np.uint8)
    known = ~np.isnan(panel)
    index[known] = FIRST_LEVEL + np.clip(panel[known] / top * LEVELS, 0, LEVELS - 1).astype(np.uint8)
    over = known.copy()
    over[known] = panel[known] > top
    index[over] = OVER
    return index


def draw_text(image, text, left, top):
    for character in text:
        glyph = GLYPHS[character]
        for row, line in enumerate(glyph):
            for column, mark in enumerate(line):
                if mark == "#":
                    y = top + row * TEXT_SCALE
                    x = left + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = BLACK
        left += (len(glyph[0]) + 1) * TEXT_SCALE


def text_width(text):
    return sum(len(GLYPHS[character][0]) + 1 for character in text) * TEXT_SCALE


# --------------------------------------------------------------------------
# Picture: one panel per net, colour bar below
# --------------------------------------------------------------------------
def picture(panels, top, low_label, high_label, over_label=None):
    margin = 12
    title = 5 * TEXT_SCALE + 8
    height, width = panels[0][1].shape
    bar = 14
    total_width = margin + len(panels) * (width + margin)
    total_height = margin + title + height + margin + bar + 6 + 5 * TEXT_SCALE + margin
    image = np.full((total_height, total_width), WHITE, dtype=np.uint8)

    for number, (name, panel) in enumerate(panels):
        left = margin + number * (width + margin)
        draw_text(image, name, left, margin)
        image[margin + title:margin + title + height, left:left + width] = colour(panel, top)
        image[margin + title - 1, left - 1:left + width + 1] = BLACK
        image[margin + title + height, left - 1:left + width + 1] = BLACK
        image[margin + title - 1:margin + title + height + 1, left - 1] = BLACK
        image[margin + title - 1:margin + title + height + 1, left + width] = BLACK

    bar_top = margin + title + height + margin
    bar_width = total_width - 2 * margin - 90
    ramp = np.tile(np.linspace(0, top, bar_width), (bar, 1))
    image[bar_top:bar_top + bar, margin:margin + bar_width] = colour(ramp, top)
    label_top = bar_top + bar + 6
    draw_text(image, low_label, margin, label_top)
    draw_text(image, high_label, margin + bar_width - text_width(high_label), label_top)
    if over_label:
        image[bar_top:bar_top + bar, margin + bar_width + 20:margin + bar_width + 90] = OVER
        draw_text(image, over_label, total_width - margin - text_width(over_label), label_top)
    return image


def write_png(path, image):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", PALETTE.tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="sign-off ir folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--out", default="runs", help="folder for ir_map.png and em_map.png")
    parser.add_argument("--width", type=int, default=560, help="pixels across one panel")
    parser.add_argument("--supply", type=float, default=1.20, help="VDD of the sign-off power corner (typical) in V")
    args = parser.parse_args()

    try:
        _, grid, results, _, errors = check_em.analyse(args.ir, args.def_path, args.lef or check_em.default_lefs())
        if errors:
            raise check_em.InputError("rows not matched to the grid: %d" % len(errors))

        # IR drop at the analysed power, in mV
        drops = []
        for net in check_em.NETS:
            points = read_voltages(os.path.join(args.ir, "%s.voltage.csv" % net))
            drop = args.supply - points[:, 2] if net == "VDD" else points[:, 2]
            if drop.min() < -1e-6:
                raise check_em.InputError("%s: a terminal lies beyond the %.2f V supply" % (net, args.supply))
            drops.append((net, points, 1e3 * drop))
    except check_em.InputError as error:
        print("maps: %s" % error)
        return 1

    worst = max(drop.max() for _, _, drop in drops)
    top = np.ceil(worst * 10) / 10 if worst > 0 else 1.0
    panels = [(net, raster(grid.die, args.width, points[:, 0], points[:, 1], drop)) for net, points, drop in drops]
    path = os.path.join(args.out, "ir_map.png")
    write_png(path, picture(panels, top, "0 mV", "%.1f mV" % top))
    print("picture %s: worst drop %s" % (path, ", ".join("%s %.2f mV" % (net, drop.max()) for net, _, drop in drops)))

    # EM as a share of the LEF limit, wires and vias together, on a scale
    # that ends at the specification's limit
    panels = []
    for net in check_em.NETS:
        mine = [result for result in results if result[0] == net]
        if not mine:
            print("maps: no judged segment on %s" % net)
            return 1
        x = np.array([result[3] for result in mine])
        y = np.array([result[4] for result in mine])
        ratio = np.array([100 * result[5] for result in mine])
        panels.append((net, raster(grid.die, args.width, x, y, ratio)))
    path = os.path.join(args.out, "em_map.png")
    limit = 100 * check_em.LIMIT_FRACTION
    write_png(path, picture(panels, limit, "0%", "%.0f%%" % limit, ">%.0f%%" % limit))
    print("picture %s: worst %.1f%% of the LEF limit at %.2f times the analysed power"
          % (path, max(100 * result[5] for result in results), check_em.POWER_SCALE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
