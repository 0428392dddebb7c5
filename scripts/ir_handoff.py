#!/usr/bin/env python3
"""Static drop maps and figures of the own IR check, as the hand-off carries them."""
import argparse
import csv
import re
import sys

COLUMNS = ["x_um", "y_um", "drop_mv", "drop_pct"]
WORKLOADS = {"func", "shift"}

POWER = re.compile(r"^power (\S+) (\S+): ([\d.]+) mW \(cells ([\d.]+) mW, SRAMs (\d+) x ([\d.]+) mW, "
                   r"partitions (\d+) x ([\d.]+) mW\), (.+)$")
SOURCES = re.compile(r"^sources (\S+) (VDD|VSS): (\d+) bumps at ([\d.]+) um pitch, ([\d.]+) um wide$")
ANALYSIS = re.compile(r"^analysis (\S+) (\S+): (\d+) s$")
RAIL = re.compile(r"^  (\S+) (\S+) (VDD|VSS): worst ([\d.]+) mV \(([\d.]+)%\) at \(([-\d.]+), ([-\d.]+)\) um "
                  r"over (\d+) pins, map \S+$")
VERDICT = re.compile(r"^(PASS|FAIL) ir-drop (\S+) (\S+): worst ([\d.]+)% of ([\d.]+) V, limit ([\d.]+)%(.*)$")


class Unreadable(Exception):
    pass


def merge_maps(out, rails):
    lines = []
    for item in rails:
        rail, path = item.split("=", 1)
        try:
            with open(path, newline="") as table:
                reader = csv.reader(table)
                header = next(reader, None)
                if header != COLUMNS:
                    raise Unreadable(f"{path} has columns {header}, not {COLUMNS}")
                rows = [row for row in reader]
        except OSError as error:
            raise Unreadable(str(error))
        if not rows:
            raise Unreadable(f"{path} has no bin")
        for row in rows:
            if len(row) != len(COLUMNS):
                raise Unreadable(f"{path}: line {row} has {len(row)} fields")
            try:
                [float(value) for value in row]
            except ValueError:
                raise Unreadable(f"{path}: line {row} is not numeric")
            lines.append(row + [rail])

    with open(out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(COLUMNS + ["rail"])
        writer.writerows(lines)
    return len(lines)


def read_run(path, level, workload):
    run = {"rails": {}, "sources": []}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = POWER.match(line)
            if match and match.group(1, 2) == (level, workload):
                run["power"] = match
                continue
            match = SOURCES.match(line)
            if match and match.group(1) == level:
                run["sources"].append(match)
                continue
            match = ANALYSIS.match(line)
            if match and match.group(1, 2) == (level, workload):
                continue
            match = RAIL.match(line)
            if match and match.group(1, 2) == (level, workload):
                run["rails"][match.group(3)] = match
                continue
            match = VERDICT.match(line)
            if match and match.group(2, 3) == (level, workload):
                run["verdict"] = match
                continue
            raise Unreadable(f"{path}:{number}: unexpected line: {line}")
    for part in ("power", "verdict"):
        if part not in run:
            raise Unreadable(f"{path}: no {part} line for {level} {workload}")
    if sorted(run["rails"]) != ["VDD", "VSS"]:
        raise Unreadable(f"{path}: rails {sorted(run['rails'])}, VDD and VSS expected")
    if level == "kapiti_rde" and sorted(source.group(2) for source in run["sources"]) != ["VDD", "VSS"]:
        raise Unreadable(f"{path}: no bump line for each rail")
    return run


def write_figures(out, runs, bins, layouts):
    supplies = {run["verdict"].group(5) for run in runs.values()}
    if len(supplies) != 1:
        raise Unreadable(f"runs at more than one supply: {sorted(supplies)}")
    supply = supplies.pop()

    header = ["level", "workload", "VDD mV", "VSS mV", "worst %", "at x, y (um)", "limit %", "result",
              "power mW", "mW per SRAM", "activity"]
    table = [header]
    for (level, workload), run in runs.items():
        rails = run["rails"]
        worst = max(rails.values(), key=lambda rail: float(rail.group(5)))
        power = run["power"]
        verdict = run["verdict"]
        result = verdict.group(1) + (" (estimate)" if "estimate" in verdict.group(7) else "")
        table.append([level, workload, rails["VDD"].group(4), rails["VSS"].group(4),
                      f"{worst.group(5)} {worst.group(3)}", f"{worst.group(6)}, {worst.group(7)}",
                      verdict.group(6), result, power.group(3), power.group(6), power.group(9)])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    with open(out, "w") as text:
        text.write(f"Static IR drop of the final layouts at the typical corner, {supply} V supply\n\n")
        for row in table:
            text.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        text.write("\n")
        for level, path in layouts:
            text.write(f"{level} layout: {path}\n")
        bumps = []
        for (level, workload), run in runs.items():
            for source in run["sources"]:
                line = (f"{level} {source.group(2)}: {source.group(3)} bumps at {source.group(4)} um pitch, "
                        f"{source.group(5)} um wide\n")
                if line not in bumps:
                    bumps.append(line)
        text.writelines(bumps)
        text.write("\n")
        text.write("The VSS figure is the ground bounce. The worst figure is that of the worse rail, in % of the "
                   "supply, and the limit applies to each rail.\n")
        text.write("Power is the level's whole draw. Each SRAM draws the stated power in place of its Liberty's, "
                   "and at the top each of the four partitions draws the total of the partition's own run of the "
                   "same workload.\n")
        text.write("The top's map holds the top's own cells and SRAMs. The inside of each partition is in the "
                   "partition's map, and at the top each copy of the partition draws its power at a single node "
                   "of the grid, at its centre.\n")
        for level, size in bins:
            text.write(f"Each line of {level}/ir_<workload>_map.csv is one rail and one {size} um bin, with x and y "
                       f"at the bin's lower left corner and the drop of the bin's worst pin.\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    mapping = commands.add_parser("map", help="both rails' maps of one level and workload in one file")
    mapping.add_argument("--out", required=True)
    mapping.add_argument("rails", nargs=2, help="RAIL=MAP_CSV of the own IR check")

    figures = commands.add_parser("figures", help="worst drop, limit and power of every level and workload")
    figures.add_argument("--out", required=True)
    figures.add_argument("--bin", action="append", default=[], help="LEVEL=UM, map resolution")
    figures.add_argument("--layout", action="append", default=[], help="LEVEL=DEF analysed")
    figures.add_argument("runs", nargs="+", help="LEVEL.WORKLOAD=LOG of the check")

    args = parser.parse_args()
    try:
        if args.command == "map":
            count = merge_maps(args.out, args.rails)
            print(f"{args.out}: {count} bins")
        else:
            runs = {}
            for item in args.runs:
                name, path = item.split("=", 1)
                level, workload = name.split(".", 1)
                if workload not in WORKLOADS:
                    raise Unreadable(f"unknown workload {workload}")
                runs[(level, workload)] = read_run(path, level, workload)
            write_figures(args.out, runs, [item.split("=", 1) for item in args.bin],
                          [item.split("=", 1) for item in args.layout])
            print(f"{args.out}: {len(runs)} runs")
    except (Unreadable, OSError) as error:
        print(f"FAIL ir-handoff: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
