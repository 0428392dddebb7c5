import argparse
import collections
import hashlib
import re
import sys

parser = argparse.ArgumentParser(description="Compare the wiring of every net of two routed DEFs of one design.")
parser.add_argument("before", help="DEF of the released layout")
parser.add_argument("after", help="DEF after the metal-only ECO")
parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
parser.add_argument("--out", help="listing of every net that differs")
arguments = parser.parse_args()


def read_def(path):
    """Net entries by name, and a digest of each other section."""
    nets = {}
    sections = collections.OrderedDict()
    section = None
    digest = None
    current = []
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                    continue
                current.append(line)
                if line.rstrip().endswith(";"):
                    entry = " ".join(current).split()
                    nets[entry[1]] = entry[2:-1]
                    current = []
                continue
            match = re.match(r"^([A-Z]+) ", line)
            if section is None and match and match.group(1) in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS",
                                                              "NONDEFAULTRULES", "ROW", "TRACKS", "BLOCKAGES", "GROUPS",
                                                              "REGIONS", "DIEAREA", "GCELLGRID"):
                if match.group(1) == "NETS":
                    section = "NETS"
                    continue
                if match.group(1) in ("ROW", "TRACKS", "DIEAREA", "GCELLGRID"):
                    sections.setdefault(match.group(1), hashlib.sha256())
                    sections[match.group(1)].update(line.encode())
                    continue
                section = match.group(1)
                digest = sections.setdefault(section, hashlib.sha256())
                digest.update(line.encode())
                continue
            if section is not None:
                digest.update(line.encode())
                if line.startswith("END " + section):
                    section = None
    return nets, {name: digest.hexdigest() for name, digest in sections.items()}


def group_digest(path):
    """GROUPS with each group's members sorted, since a DEF reader may list them in another order."""
    text = open(path).read()
    match = re.search(r"^GROUPS .*?^END GROUPS", text, re.S | re.M)
    if not match:
        return None
    entries = [" ".join(sorted(entry.split())) for entry in match.group(0).split(";")]
    return hashlib.sha256("\n".join(entries).encode()).hexdigest()


def shapes(tokens):
    """Pins and wiring of one net entry as sets that do not depend on the order of statements."""
    text = " ".join(tokens)
    head = text.split(" + ", 1)[0]
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
    options = {}
    wiring = []
    for option in (" " + text).split(" + ")[1:]:
        words = option.split()
        if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for statement in " ".join(words[1:]).split(" NEW "):
                wiring.append(statement)
        elif words:
            options[words[0]] = " ".join(words[1:])
    parts = collections.Counter()
    for statement in wiring:
        words = statement.split()
        layer = words[0]
        point = None
        index = 1
        style = []
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else values[0]
                y = point[1] if values[1] == "*" else values[1]
                this = (x, y) + tuple(values[2:])
                if point is not None:
                    parts[("wire", layer, *style, *sorted([point, this]))] += 1
                point = this
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                parts[("rect", layer, point[:2], *words[index + 2:close])] += 1
                index = close + 1
            elif word in ("TAPER", "MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                style.append(word)
                index += 1
            else:
                parts[("via", layer, point[:2], word)] += 1
                index += 1
    return pins, options, parts


before, before_sections = read_def(arguments.before)
after, after_sections = read_def(arguments.after)
if "GROUPS" in before_sections:
    before_sections["GROUPS"] = group_digest(arguments.before)
    after_sections["GROUPS"] = group_digest(arguments.after)
patch = set(open(arguments.nets).read().split())

report = []
moved = []
for name in sorted(set(before) | set(after)):
    if name not in before or name not in after:
        report.append(f"{name}: only in the {'ECO' if name in after else 'released'} layout"
                      + (" (patch)" if name in patch else ""))
        if name not in patch:
            moved.append(name)
        continue
    if before[name] == after[name]:
        continue
    old_pins, old_options, old_parts = shapes(before[name])
    new_pins, new_options, new_parts = shapes(after[name])
    reasons = []
    if old_pins != new_pins:
        reasons.append("pins")
    if old_options != new_options:
        reasons.append("options")
    if old_parts != new_parts:
        gone = sum((old_parts - new_parts).values())
        came = sum((new_parts - old_parts).values())
        reasons.append(f"wiring ({gone} pieces removed, {came} added)")
    if not reasons:
        continue
    report.append(f"{name}: {', '.join(reasons)}" + (" (patch)" if name in patch else ""))
    if name not in patch:
        moved.append(name)

unchanged = [name for name in sorted(patch) if name in before and name in after and before[name] == after[name]]
for section in sorted(set(before_sections) | set(after_sections)):
    same = before_sections.get(section) == after_sections.get(section)
    print(f"{section:16s} {'same' if same else 'differs'}")
print(f"nets: {len(before)} released, {len(after)} after the ECO")
print(f"patch nets: {len(patch)}, rewired or rerouted: {len(patch) - len(unchanged)}")
for name in unchanged:
    print(f"  patch net with the released wiring and pins: {name}")
print(f"nets outside the patch that differ: {len(moved)}")
for line in report:
    print(f"  {line}")
if arguments.out:
    with open(arguments.out, "w") as out:
        out.writelines(line + "\n" for line in report)
if moved:
    print(f"FAIL held wiring: {len(moved)} nets outside the patch changed")
    sys.exit(1)
print("PASS held wiring: every net outside the patch keeps its pins and wiring")
