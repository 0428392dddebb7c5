#!/usr/bin/env python3
"""Figures of two releases side by side, as a reStructuredText table, from each
release run's sign-off reports, own-check logs and make log."""
import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "TT", "FF"]


class FigureError(Exception):
    pass


class Release:
    def __init__(self, label, build, log, port, top):
        self.label = label
        self.build = build
        self.reports = {}
        for level, name in (("partition", port), ("top", top)):
            path = os.path.join(build, "signoff", name, "report.json")
            with open(path) as handle:
                report = json.load(handle)
            if report.get("verdict") != "PASS":
                raise FigureError(f"{path}: verdict {report.get('verdict')}, not PASS")
            self.reports[level] = report["figures"]
        with open(log) as handle:
            self.log = handle.read()

    def figure(self, level, name):
        try:
            return self.reports[level][name]
        except KeyError:
            raise FigureError(f"{self.label}: no figure {name} for the {level}") from None

    def line(self, pattern, what):
        found = re.findall(pattern, self.log, re.M)
        if len(set(found)) != 1:
            raise FigureError(f"{self.label}: {len(set(found))} distinct lines for {what} in the make log")
        return found[0]

    def own_log(self, folder, scene, pattern, what):
        path = os.path.join(self.build, "own-checks", folder, f"{scene}.log")
        with open(path) as handle:
            match = re.search(pattern, handle.read(), re.M)
        if not match:
            raise FigureError(f"{self.label}: no {what} line in {path}")
        return match.groups()


def rows(release):
    figures = []

    def add(name, value, kind):
        figures.append((name, value, kind))

    for level in ("partition", "top"):
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    value = release.figure(level, f"{check}_slack_{mode}_{corner}_ns") * 1000
                    add(f"{level} {check} slack, {mode} {corner} (ps)", value, "slack")
    for mode in MODES:
        for corner in ("SS", "FF"):
            setup, hold = release.own_log("flat-timing", f"{mode}_{corner}",
                                          rf"^PASS flat-timing {mode} {corner}: setup (-?[\d.]+) ps, hold (-?[\d.]+) ps",
                                          f"flat {mode} {corner}")
            add(f"flat setup slack, {mode} {corner} (ps)", float(setup), "slack")
            add(f"flat hold slack, {mode} {corner} (ps)", float(hold), "slack")
    for corner in ("SS", "FF"):
        (separation,) = release.own_log("shift-edges", f"shift_{corner}",
                                        rf"^PASS shift-edges shift {corner}: smallest separation ([\d.]+) ps",
                                        f"shift edges {corner}")
        add(f"shift edges, smallest separation {corner} (ps)", float(separation), "slack")
    for level, name in (("partition", "kapiti_port"), ("top", "kapiti_rde")):
        slvt = release.line(rf"^PASS slvt {name}: ([\d.]+)% of", f"SLVT {name}")
        add(f"{level} SLVT share (%)", float(slvt), "under")
        hold = release.line(rf"^PASS hold-buffers {name}: ([\d.]+)% of", f"hold buffers {name}")
        add(f"{level} hold buffers, share of cell area (%)", float(hold), "under")
        add(f"{level} IR drop, sign-off functional (%)", release.figure(level, "ir_drop_pct"), "under")
        for workload in ("func", "shift"):
            drop = release.line(rf"^PASS ir-drop {name} {workload}: worst ([\d.]+)%", f"IR {name} {workload}")
            add(f"{level} IR drop, own map {workload} (%)", float(drop), "under")
        add(f"{level} cells after layout", release.figure(level, "placed_cells"), "count")
        add(f"{level} cell area (um2)", release.figure(level, "cell_area_um2"), "count")
        add(f"{level} die area (um2)", release.figure(level, "die_area_um2"), "under")
        add(f"{level} power, functional workload (mW)", release.figure(level, "power_mw"), "count")
    # the partition's own run repeats the first group
    groups = sorted(set(re.findall(r"^group (scan_clk\[\d\]): (\d+) chains, (\d+) to (\d+) flops, ok", release.log, re.M)))
    if len(groups) != 5:
        raise FigureError(f"{release.label}: {len(groups)} chain groups in the make log, not 5")
    for group, chains, low, high in groups:
        add(f"{group}: chains, flops a chain", f"{chains}, {low} to {high}", "text")
    # the partition's own run and the top's, which holds every chain
    scans = sorted({(int(flops), chains) for chains, flops in re.findall(r"^SCAN PASS: (\d+) chains, (\d+) flops", release.log, re.M)})
    if len(scans) != 2:
        raise FigureError(f"{release.label}: {len(scans)} distinct shift runs in the make log, not 2")
    add("shift through every chain", f"{scans[-1][1]} chains, {scans[-1][0]:,} flops", "text")
    # spare cells, from the spare check's lines; a release before spares has none
    if not re.search(r"^(PASS|FAIL) spare", release.log, re.M):
        for level in ("partition", "top"):
            add(f"{level} spare groups and cells", "none", "text")
            add(f"{level} spare share of cell area (%)", "none", "text")
            add(f"{level} spare reach, worst register by clock (um)", "none", "text")
    else:
        for level, name in (("partition", "kapiti_port"), ("top", "kapiti_rde")):
            groups, cells = release.line(rf"^PASS spare-groups {name}: (\d+) groups, (\d+) cells", f"spare groups {name}")
            add(f"{level} spare groups and cells", f"{groups}, {int(cells):,}", "text")
            share = release.line(rf"^PASS spare-share {name}: ([\d.]+)% of", f"spare share {name}")
            add(f"{level} spare share of cell area (%)", f"{float(share):.2f}", "text")
            reach = release.line(rf"^PASS spare-reach {name}: (.*), bound", f"spare reach {name}")
            worst = re.findall(r"(\w+) \d+ registers, worst ([\d.]+) um", reach)
            if not worst:
                raise FigureError(f"{release.label}: spare reach of {name} unread: {reach}")
            add(f"{level} spare reach, worst register by clock (um)", ", ".join(f"{clock} {um}" for clock, um in worst), "text")
    for name in ("segment_cycles", "decision_cycles", "latency_cycles", "mbist_cycles", "collide_lost_cycles"):
        add(f"bench {name.replace('_', ' ')}", release.figure("top", f"bench_{name}"), "count")
    return figures


def show(value, kind):
    if isinstance(value, str):
        return value
    if kind == "slack":
        return f"{value:,.1f}"
    if kind == "under":
        return f"{value:,.3f}" if value < 10 else f"{value:,.1f}"
    return f"{value:,.0f}" if float(value).is_integer() else f"{value:,.3f}" if value < 10 else f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=5, action="append", required=True,
                        metavar=("LABEL", "BUILD", "MAKE_LOG", "PORT_REPORT", "TOP_REPORT"))
    parser.add_argument("--changes", action="store_true",
                        help="list each figure's change in place of judging kept margins, for releases at different clocks")
    args = parser.parse_args()
    if len(args.release) != 2:
        parser.error("give two releases, the older first")
    try:
        old, new = (Release(*values) for values in args.release)
        old_rows, new_rows = rows(old), rows(new)
    except (FigureError, OSError, ValueError) as error:
        print(f"FAIL release figures: {error}", file=sys.stderr)
        return 1

    table = [("Figure", old.label, new.label, "Change" if args.changes else "Margin kept")]
    lost = 0
    for (name, before, kind), (_, after, _) in zip(old_rows, new_rows):
        if args.changes:
            change = "" if isinstance(before, str) or isinstance(after, str) else f"{after - before:+,.3f}" \
                if abs(after - before) < 10 else f"{after - before:+,.1f}"
            table.append((name, show(before, kind), show(after, kind), change))
            continue
        if kind == "slack":
            kept = "yes" if after >= before else "no"
        elif kind == "under":
            kept = "yes" if after <= before else "no"
        else:
            kept = ""
        lost += kept == "no"
        table.append((name, show(before, kind), show(after, kind), kept))
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    if args.changes:
        print(f"\nPASS release figures: {len(table) - 1} figures of both releases read")
        return 0
    judged = sum(1 for row in table[1:] if row[3])
    if lost:
        print(f"\nFAIL release figures: {lost} of {judged} figures with a margin lost some against {old.label}")
        return 1
    print(f"\nPASS release figures: none of {judged} figures with a margin lost any against {old.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
