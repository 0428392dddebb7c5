#!/usr/bin/env python3
"""Summarizes the hold endpoint lists that flow/cts.tcl and flow/route.tcl write
with HOLD_PATHS=1 (scripts/hold_paths.tcl): for each scene and class of path,
the count of endpoints under the margin before a repair, their worst slack, the
mean launch and capture latencies, data delay and pessimism removed, and the
hold cells on the same endpoints' paths after it.

usage: hold_paths_summary.py BEFORE.tsv AFTER_SAME.tsv [--rst]

--rst prints the table as reStructuredText.

AFTER_SAME.tsv is the list that times the endpoints of BEFORE.tsv again after
the repair (hold_paths_*_after_same.tsv). The hold cells are those on each
endpoint's worst path, so a cell that two endpoints share counts twice.
"""
import csv
import re
import sys
from collections import defaultdict


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def kind(text):
    text = re.sub(r"\[\d+\]", "", text)
    if text.startswith("SRAM"):
        return "SRAM input"
    return text


def path_class(row):
    start = kind(row["start_kind"])
    end = kind(row["end_kind"])
    if end == "flop SI":
        return "scan hop (QN to SI)"
    if start.startswith("partition") and end == "output port":
        return "partition output to port"
    if start.startswith("partition"):
        return "partition %s to top %s" % (start.split()[1], end)
    if end.startswith("partition"):
        return "top to partition %s" % end.split()[1]
    if start == "input port":
        return "input port to %s" % end
    if end == "output port":
        return "top to output port"
    return "top %s to %s" % (start, end)


def main():
    rst = "--rst" in sys.argv[1:]
    args = [a for a in sys.argv[1:] if a != "--rst"]
    if len(args) != 2:
        sys.exit(__doc__)
    sys.argv[1:] = args
    before = read(sys.argv[1])
    after = {(r["scene"], r["end"]): r for r in read(sys.argv[2])}
    if not before:
        print("no endpoint under the margin")
        return
    missing = [r["end"] for r in before if (r["scene"], r["end"]) not in after]
    if missing:
        sys.exit("%d endpoints are not in %s, first %s" % (len(missing), sys.argv[2], missing[0]))
    groups = defaultdict(list)
    for row in before:
        groups[(row["scene"], path_class(row), row["start_clock"] + ">" + row["end_clock"])].append(row)
    header = ["Scene", "Class", "Clocks", "Ends", "Worst", "Launch", "Capture", "Data", "CRPR", "After", "Cells"]
    lines = []
    totals = defaultdict(int)
    for key in sorted(groups, key=lambda k: (k[0], -len(groups[k]))):
        rows = groups[key]
        mean = lambda name: sum(float(r[name]) for r in rows) / len(rows)
        later = [after[(r["scene"], r["end"])] for r in rows]
        cells = sum(int(r["hold_cells"]) for r in later) - sum(int(r["hold_cells"]) for r in rows)
        totals[key[0]] += len(rows)
        lines.append([key[0], key[1], key[2], "%d" % len(rows), "%.1f" % min(float(r["slack_ps"]) for r in rows),
                      "%.1f" % mean("launch_latency_ps"), "%.1f" % mean("capture_latency_ps"),
                      "%.1f" % mean("data_delay_ps"), "%.1f" % mean("crpr_ps"),
                      "%.1f" % min(float(r["slack_ps"]) for r in later), "%d" % cells])
    widths = [max(len(row[i]) for row in lines + [header]) for i in range(len(header))]
    def fmt(row):
        return "  ".join(cell.ljust(w) if i < 3 else cell.rjust(w) for i, (cell, w) in enumerate(zip(row, widths))).rstrip()
    rule = "  ".join("=" * w for w in widths)
    if rst:
        print(rule)
    print(fmt(header))
    print(rule if rst else "")
    for row in lines:
        print(fmt(row))
    if rst:
        print(rule)
        return
    print("endpoints by scene: " + ", ".join("%s %d" % item for item in sorted(totals.items())))
    print("distinct endpoints: %d" % len({r["end"] for r in before}))


if __name__ == "__main__":
    main()
