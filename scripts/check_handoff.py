#!/usr/bin/env python3
"""Files of a built hand-off folder against the committed contents list."""
import argparse
import os
import sys

HEADER = ["path", "contents"]
SPARE_HEADER = ["instance", "cell", "x_um", "y_um", "orient", "clock", "tied"]
REVISION_HEADER = ["bit", "tie", "tie_cell", "tie_x_um", "tie_y_um", "alt", "alt_cell", "alt_x_um", "alt_y_um", "net"]
REVISION_BITS = 16


def read_list(path):
    paths = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise ValueError(f"{path}: first line is not the header '{'  '.join(HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a path and its contents: '{line}'")
        name = fields[0]
        if name.startswith("/") or os.path.normpath(name) != name or name.startswith(".."):
            raise ValueError(f"{path}:{number}: {name} is not a plain path inside the hand-off")
        if name in paths:
            raise ValueError(f"{path}:{number}: {name} listed twice")
        paths.append(name)
    if not paths:
        raise ValueError(f"{path}: lists no files")
    return paths


def held_files(folder):
    held = {}
    for root, folders, files in os.walk(folder):
        for name in files + [entry for entry in folders if os.path.islink(os.path.join(root, entry))]:
            full = os.path.join(root, name)
            held[os.path.relpath(full, folder)] = os.path.getsize(full) if os.path.isfile(full) else None
    return held


def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def spare_list(path, revision):
    """Problems of a spare list, and its counts of spare cells and REVISION ties."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    sections = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            sections.append((line, []))
        elif line.strip():
            if not sections:
                return [f"line {number} stands before the first title"], 0, 0
            sections[-1][1].append((number, line.split()))
    problems = []
    spares = sections[0][1] if sections and sections[0][0].startswith("# spare cells") else None
    if spares is None:
        return ["does not begin with its spare cells"], 0, 0
    if not spares or spares[0][1] != SPARE_HEADER:
        problems.append(f"spare cells without the header '{' '.join(SPARE_HEADER)}'")
    rows = spares[1:]
    for line, fields in rows:
        if len(fields) != len(SPARE_HEADER) or not fields[0].startswith("spare_") \
                or not is_number(fields[2]) or not is_number(fields[3]):
            problems.append(f"line {line}: not a spare cell row")
    if not rows:
        problems.append("lists no spare cells")
    ties = [section for section in sections[1:] if section[0].startswith("# REVISION")]
    if revision and not ties:
        problems.append("has no REVISION ties")
    bits = []
    for _, section in ties:
        if not section or section[0][1] != REVISION_HEADER:
            problems.append(f"REVISION ties without the header '{' '.join(REVISION_HEADER)}'")
        for line, fields in section[1:]:
            if len(fields) != len(REVISION_HEADER) or not fields[0].isdigit():
                problems.append(f"line {line}: not a REVISION tie row")
            else:
                bits.append(int(fields[0]))
        if sorted(bits) != list(range(REVISION_BITS)):
            problems.append(f"REVISION ties of bits {sorted(bits)}, not 0 to {REVISION_BITS - 1}")
    return problems, len(rows), len(bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="contents list")
    parser.add_argument("--revision", action="append", default=[], help="spare list that must hold the REVISION ties")
    parser.add_argument("handoff", help="built hand-off folder")
    args = parser.parse_args()

    try:
        listed = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff: {error}")
        return 1
    if not os.path.isdir(args.handoff):
        print(f"FAIL handoff: no folder {args.handoff}")
        return 1
    held = held_files(args.handoff)

    problems = []
    for name in listed:
        if name not in held:
            problems.append(("missing", f"{name} missing"))
        elif held[name] is None:
            problems.append(("wrong", f"{name} is not a file"))
        elif held[name] == 0:
            problems.append(("wrong", f"{name} is empty"))
    for name in sorted(set(held) - set(listed)):
        problems.append(("extra", f"{name} extra, not in {args.list}"))

    # spare lists, read for the metal-layer changes
    spare_counts = []
    for name in args.revision:
        if name not in listed or not name.endswith("_spares.txt"):
            problems.append(("content", f"{name} is no spare list of {args.list}"))
    for name in listed:
        if not name.endswith("_spares.txt") or not held.get(name):
            continue
        found, cells, ties = spare_list(os.path.join(args.handoff, name), name in args.revision)
        problems.extend(("content", f"{name} {problem}") for problem in found)
        spare_counts.append(f"{name} {cells} cells" + (f" and {ties} REVISION ties" if ties else ""))

    for _, text in problems:
        print(f"FAIL handoff: {text}")
    if problems:
        counts = {kind: sum(1 for problem in problems if problem[0] == kind)
                  for kind in ("missing", "wrong", "extra", "content")}
        print(f"FAIL handoff: {counts['missing']} missing, {counts['wrong']} empty or not files, {counts['extra']} extra, "
              f"{counts['content']} faults in spare lists against {len(listed)} listed, {args.handoff}")
        return 1
    print(f"PASS handoff: the {len(listed)} files of {args.list}, none else, {args.handoff}")
    if spare_counts:
        print(f"PASS handoff: spare lists {', '.join(spare_counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
