import argparse
import re
import sys


def read_sections(path):
    """Split a DEF into the text before NETS, the NETS entries and the rest."""
    head, entries, tail = [], [], []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if part is head and line.startswith("NETS "):
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if current is None:
                    current = [line]
                else:
                    current.append(line)
                if line.rstrip().endswith(";"):
                    entries.append("".join(current))
                    current = None
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"{path}: no complete NETS section")
    return head, entries, tail


def entry_name(entry):
    return entry.split(None, 2)[1]


def split_entry(entry):
    """Name, connection text and the options (each starting with '+') of a net entry."""
    body = entry.strip()
    if not body.startswith("-") or not body.endswith(";"):
        sys.exit(f"not a net entry: {body[:80]}")
    tokens = body[1:-1].split()
    name = tokens[0]
    options = []
    connections = []
    for token in tokens[1:]:
        if token == "+":
            options.append([])
        elif options:
            options[-1].append(token)
        else:
            connections.append(token)
    return name, connections, options


def connection_set(connections):
    text = " ".join(connections)
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def layer_rules(lef_path):
    """Default width and spacing of each routing layer, in microns."""
    widths, spacings = {}, {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = words[1]
            elif words[0] == "SPACING" and len(words) > 1 and layer and routing and layer not in spacings:
                spacings[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths, spacings


def rules_of(head):
    """Layer width and spacing of each non-default rule in the DEF, in DEF units."""
    rules = {}
    text = "".join(head)
    block = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    if not block:
        return rules
    for rule in re.findall(r"^\s*-\s+(\S+)(.*?);", block.group(0), re.S | re.M):
        name, body = rule
        rules[name] = {layer: (int(width), int(spacing))
                       for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}
    return rules


def special_wiring(name, wiring, width_of, margin_of):
    """Special-net statements for the regular wiring of one net.

    A regular wire ends half its width past each end point unless the point
    gives its own extension; special wires end flush, so every point gets
    its extension written out. The router holds other wires to the LEF's
    spacing from special wiring, so a net with a wider spacing of its own is
    drawn wider by the difference (margin_of) on each side.
    """
    paths, rects = [], []
    statements = []
    for option in wiring:
        if option[0] not in ("ROUTED", "FIXED", "COVER"):
            continue
        statement = []
        for token in option[1:]:
            if token == "NEW":
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        statements.append(statement)
    for statement in statements:
        if not statement:
            continue
        layer = statement[0]
        position = 1
        taper = False
        if position < len(statement) and statement[position] == "TAPER":
            taper = True
            position += 1
        if position < len(statement) and statement[position] in ("TAPERRULE", "STYLE", "MASK"):
            sys.exit(f"net {name}: {statement[position]} is not handled")
        width = width_of(layer, taper)
        margin = 0 if taper else margin_of(layer)
        point = None
        ext = None
        via_seen = False
        while position < len(statement):
            token = statement[position]
            if token == "(":
                close = statement.index(")", position)
                values = statement[position + 1:close]
                position = close + 1
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                this_ext = int(values[2]) if len(values) > 2 else width // 2
                if via_seen:
                    sys.exit(f"net {name}: a path that goes on past a via is not handled")
                if point is not None:
                    paths.append(f"{layer} {width + 2 * margin} ( {point[0]} {point[1]} {ext + margin} ) "
                                 f"( {x} {y} {this_ext + margin} )")
                point, ext = (x, y), this_ext
            elif token == "RECT":
                values = [int(value) for value in statement[position + 2:position + 6]]
                position += 7
                rects.append(f"{layer} ( {point[0] + values[0] - margin} {point[1] + values[1] - margin} ) "
                             f"( {point[0] + values[2] + margin} {point[1] + values[3] + margin} )")
            elif token == "VIRTUAL":
                close = statement.index(")", position)
                values = statement[position + 2:close]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
                ext = width // 2
                position = close + 1
            else:
                orient = ""
                if position + 1 < len(statement) and statement[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = " " + statement[position + 1]
                    position += 1
                paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {token}{orient}")
                via_seen = True
                position += 1
    return paths, rects


def hold(arguments):
    head, entries, tail = read_sections(arguments.def_file)
    touched = set(open(arguments.nets).read().split())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(head), re.M).group(1))
    widths, spacings = ({layer: int(round(float(value) * units)) for layer, value in table.items()}
                        for table in layer_rules(arguments.lef))
    rules = rules_of(head)

    kept, special = [], []
    for entry in entries:
        name, connections, options = split_entry(entry)
        if name in touched:
            kept.append(entry)
            continue
        rule = None
        use = None
        for option in options:
            if option[0] == "NONDEFAULTRULE":
                rule = rules[option[1]]
            elif option[0] == "USE":
                use = option[1]

        def width_of(layer, taper):
            if rule and not taper and layer in rule:
                return rule[layer][0]
            return widths[layer]

        def margin_of(layer):
            if not rule or layer not in rule:
                return 0
            if layer not in spacings:
                sys.exit(f"net {name}: the LEF gives {layer} no SPACING to widen its rule's wires by")
            return max(0, rule[layer][1] - spacings[layer])

        paths, rects = special_wiring(name, options, width_of, margin_of)
        text = f"    - {name} {' '.join(connections)}"
        if use:
            text += f" + USE {use}"
        for rect in rects:
            text += f"\n      + RECT {rect}"
        for index, path in enumerate(paths):
            text += f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {path}"
        special.append(text + " ;\n")

    missing = touched - {split_entry(entry)[0] for entry in kept}
    if missing:
        sys.exit(f"nets of the patch not in {arguments.def_file}: {' '.join(sorted(missing))}")

    with open(arguments.out, "w") as out:
        for line in head:
            match = re.match(r"^SPECIALNETS (\d+) ;", line)
            if match:
                line = f"SPECIALNETS {int(match.group(1)) + len(special)} ;\n"
            if line.startswith("END SPECIALNETS"):
                out.writelines(special)
            out.write(line)
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(tail)
    print(f"{len(special)} nets held as special wiring, {len(kept)} nets left to route")


def splice(arguments):
    head, entries, tail = read_sections(arguments.def_file)
    touched = set(open(arguments.nets).read().split())
    routed = {}
    for entry in read_sections(arguments.routed)[1]:
        name = entry_name(entry)
        if name in touched:
            routed[name] = entry
    if set(routed) != touched:
        sys.exit(f"routed DEF lacks nets: {' '.join(sorted(touched - set(routed)))}")

    result = []
    for entry in entries:
        name = entry_name(entry)
        if name in touched:
            before = connection_set(split_entry(entry)[1])
            after = connection_set(split_entry(routed[name])[1])
            if before != after:
                sys.exit(f"net {name}: the routed DEF connects other pins")
            if not any(option[0] == "ROUTED" for option in split_entry(routed[name])[2]) and len(before) > 1:
                sys.exit(f"net {name} of {len(before)} pins came back without wiring")
            entry = routed[name]
        result.append(entry)

    with open(arguments.out, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(result)} ;\n")
        out.writelines(result)
        out.writelines(tail)
    print(f"{len(touched)} routed nets spliced into {arguments.out}")


parser = argparse.ArgumentParser(description="DEF steps of the metal-only ECO.")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold", help="write a DEF in which every net but the patch's is special wiring")
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--lef", required=True, help="technology LEF, for the default wire widths and spacings")
command.add_argument("--out", required=True)
command = commands.add_parser("splice", help="put the routed wiring of the patch's nets into the patched DEF")
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--out", required=True)
arguments = parser.parse_args()
{"hold": hold, "splice": splice}[arguments.command](arguments)
