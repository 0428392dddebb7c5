#!/usr/bin/env python3
"""Bump sites of the top and the sign-off's feed points under them.

Each rail has a bump on each of its M9 straps in each of its rows. The sites
are checked against the layout's straps and the bump pitch, and the feed
points are written into the [power] table of the sign-off configuration.
"""
import argparse
import math
import re
import sys

RAILS = ("VDD", "VSS")
MARK = "# bump feed points, written by scripts/bump_sources.py"

WIRE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")


class Unfit(Exception):
    pass


def read_straps(path):
    """Stripe centre lines of each rail on M8 and M9, in um."""
    straps = {(rail, layer): [] for rail in RAILS for layer in ("M8", "M9")}
    units = None
    die = None
    rail = None
    special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    rail = name.group(1) if name.group(1) in RAILS else None
                if rail is None:
                    continue
                for layer, width, x0, y0, x1, y1 in WIRE.findall(line):
                    if layer not in ("M8", "M9"):
                        continue
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps[(rail, layer)].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if units is None:
        raise Unfit(f"{path} gives no units")
    if die is None:
        raise Unfit(f"{path} gives no die area")
    lines = {}
    for (rail, layer), shapes in straps.items():
        found = set()
        for _, width, x0, y0, x1, y1 in shapes:
            half = width / 2 / units
            if layer == "M9":
                found.add((x0 / units, half, min(y0, y1) / units, max(y0, y1) / units))
            else:
                found.add((y0 / units, half, min(x0, x1) / units, max(x0, x1) / units))
        if not found:
            raise Unfit(f"{path}: {rail} has no {layer} strap")
        lines[(rail, layer)] = sorted(found)
    lines["die"] = tuple(value / units for value in die)
    return lines


def bump_sites(lines, rows, pitch, size):
    sites = []
    x_low, y_low, x_high, y_high = lines["die"]
    for rail in RAILS:
        for row in rows[rail]:
            if not any(abs(row - centre) <= half for centre, half, _, _ in lines[(rail, "M8")]):
                raise Unfit(f"{rail} bump row at y = {row} um lies on no {rail} M8 strap")
            for centre, _, low, high in lines[(rail, "M9")]:
                if not low <= row <= high:
                    raise Unfit(f"{rail} bump at ({centre}, {row}) um lies off its M9 strap")
                # no bump where its pad would reach past the die's edge
                if not (x_low <= centre - size / 2 and centre + size / 2 <= x_high
                        and y_low <= row - size / 2 and row + size / 2 <= y_high):
                    print(f"bump-sources: {rail} bump at ({centre:.2f}, {row:.2f}) um left out, "
                          f"its pad would reach past the die's edge")
                    continue
                sites.append((rail, centre, row))
    nearest = min(((math.dist(a[1:], b[1:]), a, b) for i, a in enumerate(sites) for b in sites[i + 1:]),
                  key=lambda item: item[0])
    distance, a, b = nearest
    if abs(distance - pitch) > 0.01:
        raise Unfit(f"{a[0]} bump at ({a[1]:.2f}, {a[2]:.2f}) and {b[0]} bump at ({b[1]:.2f}, {b[2]:.2f}) um "
                    f"stand {distance:.2f} um apart, not {pitch:g}")
    return sites


def feed_points(sites, lines, size, step):
    """Points along the M9 strap under each pad, at most step um apart."""
    points = {rail: [] for rail in RAILS}
    count = int(math.ceil(size / step))
    for rail, x, y in sites:
        strap = next(line for line in lines[(rail, "M9")] if line[0] == x)
        bump = []
        for index in range(count + 1):
            point = y - size / 2 + size * index / count
            if strap[2] <= point <= strap[3]:
                bump.append((x, round(point, 3)))
        points[rail].append(bump)
    return points


def toml_lines(points, size, step):
    text = [MARK + f" (make bump-sources) from the top's grid:\n",
            f"# {size:g} um pads, points {step:g} um apart along the M9 strap under each\n"]
    for rail in RAILS:
        text.append(f"sources.{rail} = [\n")
        for bump in points[rail]:
            text.append("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in bump) + ",\n")
        text.append("]\n")
    return text


def write_toml(path, text):
    """Replace the feed points, which close the [power] table."""
    with open(path) as config:
        old = config.readlines()
    start = next((index for index, line in enumerate(old) if line.strip() == "[power]"), None)
    if start is None:
        raise Unfit(f"{path} has no [power] table")
    end = next((index for index in range(start + 1, len(old)) if old[index].startswith("[")), len(old))
    kept = old[start:end]
    mark = next((index for index, line in enumerate(kept) if line.startswith(MARK)), len(kept))
    kept = kept[:mark]
    if any(re.match(r"sources\.", line) for line in kept):
        raise Unfit(f"{path}: [power] has sources that {MARK[2:]} did not write")
    while kept and not kept[-1].strip():
        kept.pop()
    with open(path, "w") as config:
        config.writelines(old[:start] + kept + text + (["\n"] if end < len(old) else []) + old[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="the top's layout with its grid")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch, um")
    parser.add_argument("--size", type=float, required=True, help="pad width, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing under a pad, um")
    parser.add_argument("--rows", action="append", default=[], metavar="RAIL=Y ...",
                        help="a rail's bump rows, y in um")
    parser.add_argument("--toml", help="sign-off configuration whose [power] sources are rewritten")
    args = parser.parse_args()

    rows = {}
    for item in args.rows:
        rail, _, values = item.partition("=")
        rows[rail] = [float(value) for value in values.replace(",", " ").split()]
    try:
        if sorted(rows) != sorted(RAILS):
            raise Unfit(f"rows are given for {', '.join(sorted(rows)) or 'no rail'}, not VDD and VSS")
        lines = read_straps(args.layout)
        sites = bump_sites(lines, rows, args.pitch, args.size)
    except (Unfit, OSError) as error:
        print(f"FAIL bump-sources: {error}")
        return 1
    points = feed_points(sites, lines, args.size, args.step)
    for rail in RAILS:
        columns = len(lines[(rail, "M9")])
        print(f"bump-sources {rail}: {len(points[rail])} bumps, {columns} M9 straps x {len(rows[rail])} rows "
              f"(y = {', '.join(f'{row:g}' for row in rows[rail])} um), "
              f"{sum(len(bump) for bump in points[rail])} feed points")
    if args.toml:
        write_toml(args.toml, toml_lines(points, args.size, args.step))
        print(f"bump-sources: wrote the feed points into {args.toml}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
