#!/usr/bin/env python3
"""Pin order files of the hand-off against the pins that the floorplan placed."""
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

HEADER = ["pin", "layer", "x_um", "width_um"]
EDGES = ("north", "south", "west", "east")
SHOWN = 20

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
CLAUSES = [
    ("name", re.compile(r"^\s*-\s+(\S+)")),
    ("shape", re.compile(rf"\+\s*LAYER\s+(\S+)\s+{POINT}\s*{POINT}")),
    ("place", re.compile(rf"\+\s*(?:FIXED|PLACED|COVER)\s+{POINT}\s*(\w+)")),
    ("use", re.compile(r"\+\s*USE\s+(\w+)")),
    ("other", re.compile(r"\+\s*(?:NET\s+\S+|DIRECTION\s+\w+|SPECIAL|PORT)(?=\s|$)")),
]


class CheckError(Exception):
    pass


def floorplan_pins(path):
    """name -> (edge, layer, x centre, width) in um, from the PINS section of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(rf"^DIEAREA\s+{POINT}\s*{POINT}\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckError(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    units = int(units.group(1))
    west, south, east, north = (int(value) for value in die.groups())

    pins = {}
    statements = [part for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        raise CheckError(f"{path}: PINS declares {section.group(1)}, {len(statements)} statements read")
    for statement in statements:
        found = {}
        rest = statement
        for key, pattern in CLAUSES:
            found[key] = pattern.findall(rest)
            rest = pattern.sub(" ", rest)
        if rest.strip() or len(found["name"]) != 1:
            raise CheckError(f"{path}: pin statement not read: {' '.join(statement.split())[:120]}")
        name = found["name"][0]
        if found["use"] and found["use"][0] in ("POWER", "GROUND"):
            continue
        if len(found["shape"]) != 1 or len(found["place"]) != 1:
            raise CheckError(f"{path}: pin {name} needs one shape and one placement")
        layer, *corners = found["shape"][0]
        x1, y1, x2, y2 = (int(value) for value in corners)
        *origin, orientation = found["place"][0]
        px, py = (int(value) for value in origin)
        flip_x, flip_y = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}.get(orientation, (0, 0))
        if flip_x == 0:
            raise CheckError(f"{path}: pin {name} has orientation {orientation}")
        low_x, high_x = sorted((px + flip_x * x1, px + flip_x * x2))
        low_y, high_y = sorted((py + flip_y * y1, py + flip_y * y2))
        edges = [edge for edge, hit in zip(EDGES, (high_y == north, low_y == south, low_x == west, high_x == east)) if hit]
        if len(edges) != 1:
            raise CheckError(f"{path}: pin {name} is not on exactly one edge of the die")
        pins[name] = (edges[0], layer, Fraction(low_x + high_x, 2 * units), Fraction(high_x - low_x, units))
    return pins


def order_file(path):
    """name -> (layer, x centre, width) from a pin order file, checking its form and order."""
    rows = {}
    previous = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise CheckError(f"{path}: first line is not the header '{' '.join(HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        try:
            name, layer, x_text, width_text = fields
            centre, width = Fraction(Decimal(x_text)), Fraction(Decimal(width_text))
        except (ValueError, InvalidOperation):
            raise CheckError(f"{path}:{number}: line not read: '{line}'") from None
        if name in rows:
            raise CheckError(f"{path}:{number}: {name} listed twice")
        if previous is not None and centre < previous:
            raise CheckError(f"{path}:{number}: {name} is west of the pin before it")
        previous = centre
        rows[name] = (layer, centre, width)
    return rows


def where(layer, centre, width):
    return f"{layer} at {float(centre):.3f} um, {float(width):.3f} um wide"


def check_edge(edge, path, placed):
    expected = {name: pin[1:] for name, pin in placed.items() if pin[0] == edge}
    listed = order_file(path)
    problems = []
    for name, pin in expected.items():
        if name not in listed:
            problems.append(("missing", f"{name} missing, the floorplan has it {where(*pin)}"))
        elif listed[name] != pin:
            problems.append(("moved", f"{name} moved from {where(*pin)} to {where(*listed[name])}"))
    for name, row in listed.items():
        if name not in expected:
            home = f"places it on the {placed[name][0]} edge" if name in placed else "has no such pin"
            problems.append(("extra", f"{name} extra, the floorplan {home}"))

    for _, text in problems[:SHOWN]:
        print(f"FAIL pin-order {edge}: {text}")
    if problems:
        counts = {kind: sum(1 for problem in problems if problem[0] == kind) for kind in ("moved", "missing", "extra")}
        print(f"FAIL pin-order {edge}: {counts['moved']} moved, {counts['missing']} missing, {counts['extra']} extra "
              f"of {len(expected)} pins, {path}")
        return False
    if not expected:
        print(f"FAIL pin-order {edge}: the floorplan places no pins on this edge")
        return False
    print(f"PASS pin-order {edge}: {len(expected)} pins as the floorplan places them, {path}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan")
    parser.add_argument("files", nargs="+", help="EDGE=FILE")
    args = parser.parse_args()

    try:
        placed = floorplan_pins(args.floorplan)
    except (OSError, CheckError) as error:
        print(f"FAIL pin-order: {error}")
        return 1
    passed = True
    for item in args.files:
        edge, _, path = item.partition("=")
        if edge not in EDGES or not path:
            print(f"FAIL pin-order: '{item}' is not EDGE=FILE")
            passed = False
            continue
        try:
            passed &= check_edge(edge, path, placed)
        except (OSError, CheckError) as error:
            print(f"FAIL pin-order {edge}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
