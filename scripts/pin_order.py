#!/usr/bin/env python3
"""Signal pins of a routed DEF on its north and south edges, west to east, for the neighbouring blocks."""
import argparse
import sys
from fractions import Fraction

HEADER = ("pin", "layer", "x_um", "width_um")
SUPPLY_USES = {"POWER", "GROUND"}
FLIPS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


class DefError(Exception):
    pass


def statements(path):
    """Statements of the DEF up to the end of PINS, each a list of words."""
    words = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("END "):
                if words:
                    raise DefError(f"{path}:{number}: statement without ';' before {line.strip()}")
                if line.split() == ["END", "PINS"]:
                    return
                continue
            for word in line.split():
                if word == ";":
                    yield number, words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield number, words
                    words = []
                else:
                    words.append(word)
    raise DefError(f"{path}: no END PINS")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


def parse_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "place": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{words[index]}'")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            if key == "PORT" and pin["shapes"]:
                raise DefError(f"pin {pin['name']}: more than one port")
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low = point(words, index)
            high = point(words, index + 4)
            pin["shapes"].append((layer, low, high))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            pin["place"] = (point(words, index + 2), words[index + 6])
            index += 7
        else:
            raise DefError(f"pin {pin['name']}: '+ {key}' is not read")
    return pin


def read_pins(path):
    units = None
    die = None
    pins = []
    inside = False
    for number, words in statements(path):
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            if len(words) != 9:
                raise DefError(f"{path}:{number}: only a rectangular die is read")
            die = point(words, 1) + point(words, 5)
        elif words[0] == "PINS":
            inside = True
            declared = int(words[1])
        elif inside and words[0] == "-":
            try:
                pins.append(parse_pin(words))
            except (DefError, IndexError, ValueError) as error:
                raise DefError(f"{path}:{number}: {error}") from None
    if units is None or die is None or not inside:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} were read")
    return units, die, pins


def placed_box(pin):
    """The pin's single shape in die coordinates."""
    if pin["place"] is None:
        raise DefError(f"pin {pin['name']} is not placed")
    if len(pin["shapes"]) != 1:
        raise DefError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is read")
    layer, (x1, y1), (x2, y2) = pin["shapes"][0]
    (px, py), orientation = pin["place"]
    if orientation not in FLIPS:
        raise DefError(f"pin {pin['name']}: orientation {orientation} is not read")
    fx, fy = FLIPS[orientation]
    xs, ys = (fx * x1, fx * x2), (fy * y1, fy * y2)
    return layer, (px + min(xs), py + min(ys), px + max(xs), py + max(ys))


def edge_of(box, die):
    x1, y1, x2, y2 = box
    touching = [name for name, hit in (("north", y2 == die[3]), ("south", y1 == die[1]),
                                       ("west", x1 == die[0]), ("east", x2 == die[2])) if hit]
    if len(touching) != 1:
        return None
    return touching[0]


def micron_text(values, units):
    digits = 3
    while any((Fraction(value) * 10 ** digits / units).denominator != 1 for value in values):
        digits += 1
        if digits > 6:
            raise DefError(f"positions at {units} units a micron need more than 6 decimals")
    return lambda value: f"{float(Fraction(value) / units):.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--north", required=True, help="file for the north edge")
    parser.add_argument("--south", required=True, help="file for the south edge")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
        edges = {"north": [], "south": [], "west": [], "east": []}
        for pin in pins:
            if pin["use"] in SUPPLY_USES:
                continue
            layer, box = placed_box(pin)
            edge = edge_of(box, die)
            if edge is None:
                raise DefError(f"pin {pin['name']} is not on exactly one edge of the die")
            edges[edge].append((Fraction(box[0] + box[2], 2), pin["name"], layer, box[2] - box[0]))
    except (OSError, DefError) as error:
        print(f"FAIL pin-order: {error}")
        return 1

    for edge, path in (("north", args.north), ("south", args.south)):
        rows = sorted(edges[edge])
        if not rows:
            print(f"FAIL pin-order: no pins on the {edge} edge of {args.def_file}")
            return 1
        try:
            text = micron_text([row[0] for row in rows] + [row[3] for row in rows], units)
        except DefError as error:
            print(f"FAIL pin-order: {error}")
            return 1
        width = max(len(HEADER[0]), *(len(row[1]) for row in rows))
        with open(path, "w") as out:
            out.write(f"{HEADER[0]:<{width}} {HEADER[1]:<5} {HEADER[2]:>10} {HEADER[3]:>8}\n")
            for centre, name, layer, size in rows:
                out.write(f"{name:<{width}} {layer:<5} {text(centre):>10} {text(size):>8}\n")
    print("pin order: " + ", ".join(f"{edge} {len(rows)}" for edge, rows in edges.items())
          + " signal pins, north and south written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
