#!/usr/bin/env python3
"""Picture of a level's static drop map, both rails on one colour scale in mV."""
import argparse
import csv
import math
import os
import struct
import subprocess
import sys
import tempfile
import zlib

COLUMNS = ["x_um", "y_um", "drop_mv", "drop_pct", "rail"]
RAILS = [("VDD", "VDD drop"), ("VSS", "VSS bounce")]
WORKLOADS = {"func": "functional workload", "shift": "continuous shift"}

# viridis, sampled
STOPS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
         (1.0, (253, 231, 37))]
EMPTY = (232, 232, 232)
FRAME = (60, 60, 60)
WHITE = (255, 255, 255)


def colour(share):
    share = max(0.0, min(1.0, share))
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return STOPS[-1][1]


def read_map(path, size):
    grids = {rail: {} for rail, _ in RAILS}
    worst = None
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path} has columns {header}, not {COLUMNS}")
        points = [(float(x), float(y), float(mv), float(pct), rail) for x, y, mv, pct, rail in reader]
    if not points:
        raise ValueError(f"{path} has no bin")
    x0 = min(point[0] for point in points)
    y0 = min(point[1] for point in points)
    for x, y, mv, pct, rail in points:
        if rail not in grids:
            raise ValueError(f"{path}: unknown rail {rail}")
        grids[rail][(round((x - x0) / size), round((y - y0) / size))] = mv
        if worst is None or mv > worst[0]:
            worst = (mv, pct, rail)
    for rail, grid in grids.items():
        if not grid:
            raise ValueError(f"{path}: no bin of {rail}")
    columns = 1 + max(column for grid in grids.values() for column, _ in grid)
    rows = 1 + max(row for grid in grids.values() for _, row in grid)
    return grids, columns, rows, worst


def scale_top(worst):
    magnitude = 10 ** math.floor(math.log10(worst))
    for factor in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10):
        step = factor * magnitude
        if math.ceil(worst / step) <= 6:
            return step * math.ceil(worst / step), step
    raise ValueError(f"no scale for {worst} mV")


def draw_panel(canvas, left, top, width, height, grid, columns, rows, full):
    bounds_x = [(column * columns // width, max(column * columns // width + 1, (column + 1) * columns // width))
                for column in range(width)]
    bounds_y = [(line * rows // height, max(line * rows // height + 1, (line + 1) * rows // height))
                for line in range(height)]
    for line in range(height):
        low, high = bounds_y[height - 1 - line]
        pixels = canvas[top + line]
        for column in range(width):
            first, last = bounds_x[column]
            values = [grid[(x, y)] for x in range(first, last) for y in range(low, high) if (x, y) in grid]
            pixel = colour(max(values) / full) if values else EMPTY
            pixels[3 * (left + column):3 * (left + column) + 3] = bytes(pixel)
    for column in range(left - 1, left + width + 1):
        for line in (top - 1, top + height):
            canvas[line][3 * column:3 * column + 3] = bytes(FRAME)
    for line in range(top - 1, top + height + 1):
        for column in (left - 1, left + width):
            canvas[line][3 * column:3 * column + 3] = bytes(FRAME)


def write_png(path, canvas):
    raw = bytearray()
    for line in canvas:
        raw.append(0)
        raw.extend(line)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(canvas[0]) // 3, len(canvas), 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                    + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--workload", required=True, choices=sorted(WORKLOADS))
    parser.add_argument("--bin", type=float, required=True, help="map resolution in um")
    parser.add_argument("--width", type=int, default=800, help="pixels")
    parser.add_argument("--font", default="DejaVu-Sans")
    parser.add_argument("--out", required=True)
    parser.add_argument("map", help="map CSV of the hand-off")
    args = parser.parse_args()

    try:
        grids, columns, rows, worst = read_map(args.map, args.bin)
    except (OSError, ValueError) as error:
        print(f"FAIL ir-picture: {error}")
        return 1
    full, step = scale_top(worst[0])

    # layout
    # A die more than twice as wide as it is high gets its rails one above the other.
    margin, title_band, label_band, bar_band = 16, 40, 22, 110
    plot_width = args.width - margin - bar_band
    aspect = columns / rows
    stacked = aspect >= 2
    panel_width = plot_width if stacked else (plot_width - margin) // 2
    panel_height = max(1, round(panel_width / aspect))
    places = []
    for index, _ in enumerate(RAILS):
        if stacked:
            places.append((margin, title_band + label_band + index * (panel_height + label_band)))
        else:
            places.append((margin + index * (panel_width + margin), title_band + label_band))
    bottom = places[-1][1] + panel_height
    height = bottom + 30

    canvas = [bytearray(WHITE * args.width) for _ in range(height)]
    for (rail, _), (left, top) in zip(RAILS, places):
        draw_panel(canvas, left, top, panel_width, panel_height, grids[rail], columns, rows, full)

    # colour scale
    bar_left = args.width - bar_band + 24
    bar_top = title_band + label_band
    bar_height = bottom - bar_top
    for line in range(bar_height):
        pixel = bytes(colour(1 - line / (bar_height - 1)))
        for column in range(bar_left, bar_left + 18):
            canvas[bar_top + line][3 * column:3 * column + 3] = pixel
    ticks = []
    for index in range(round(full / step) + 1):
        value = index * step
        line = bar_top + round((1 - value / full) * (bar_height - 1))
        for column in range(bar_left + 18, bar_left + 23):
            canvas[line][3 * column:3 * column + 3] = bytes(FRAME)
        ticks.append((line, f"{value:g}"))

    # worst bin of each rail, ringed
    rings = []
    for (rail, _), (left, top) in zip(RAILS, places):
        (column, row), _ = max(grids[rail].items(), key=lambda item: item[1])
        x = left + (column + 0.5) * panel_width / columns
        y = top + panel_height - (row + 0.5) * panel_height / rows
        rings.append(f"circle {x:.1f},{y:.1f} {x + 6:.1f},{y:.1f}")

    text = [(15, margin, 26, f"{args.level}, {WORKLOADS[args.workload]}: worst drop {worst[0]:.2f} mV "
                             f"({worst[1]:.3f}% of supply) on {worst[2]}")]
    for (_, label), (left, top) in zip(RAILS, places):
        text.append((12, left, top - 7, label))
    text.append((12, bar_left, bar_top - 7, "mV"))
    text.append((11, margin, height - 9, "Grey bins hold no pin of the level's own cells, and a red ring marks the worst bin of each rail."))
    for line, label in ticks:
        text.append((11, bar_left + 27, line + 4, label))

    handle, base = tempfile.mkstemp(suffix=".png")
    os.close(handle)
    try:
        write_png(base, canvas)
        command = ["convert", base, "-fill", "none", "-stroke", "red", "-strokewidth", "1.5"]
        for ring in rings:
            command += ["-draw", ring]
        command += ["-stroke", "none", "-font", args.font, "-fill", "black"]
        for size, x, y, words in text:
            command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", words.replace("%", "%%")]
        command += ["-strip", "-define", "png:exclude-chunks=date,time", args.out]
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        os.remove(base)
    if result.returncode != 0 or result.stderr.strip():
        print(f"FAIL ir-picture: convert: {result.stderr.strip() or result.returncode}")
        return 1
    print(f"{args.out}: {args.width} x {height} px, scale 0 to {full:g} mV, worst {worst[0]:.3f} mV on {worst[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
