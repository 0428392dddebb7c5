#!/usr/bin/env python3
"""Files of a built hand-off folder against the committed contents list."""
import argparse
import os
import sys

HEADER = ["path", "contents"]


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="contents list")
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

    for _, text in problems:
        print(f"FAIL handoff: {text}")
    if problems:
        counts = {kind: sum(1 for problem in problems if problem[0] == kind) for kind in ("missing", "wrong", "extra")}
        print(f"FAIL handoff: {counts['missing']} missing, {counts['wrong']} empty or not files, {counts['extra']} extra "
              f"against {len(listed)} listed, {args.handoff}")
        return 1
    print(f"PASS handoff: the {len(listed)} files of {args.list}, none else, {args.handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
