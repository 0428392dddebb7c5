#!/usr/bin/env python3
"""Render path-class CSVs (scripts/path_classes.py) as reStructuredText.

usage: path_classes_rst.py summary LABEL=FILE.csv ...
       path_classes_rst.py paths LABEL=FILE.csv ...

summary: one row a class, a column a run (failing ends / worst slack).
paths: the worst path of each class that has one: start, end, cell and wire
shares of its delay and its largest steps.
"""
import csv
import sys


def read(argument):
    if "=" not in argument:
        sys.exit(f"path_classes_rst: {argument} is not LABEL=FILE")
    label, path = argument.split("=", 1)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"path_classes_rst: {path} holds no class")
    return label, rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def summary(runs):
    classes = [row["label"] for row in runs[0][1]]
    header = ["Class"] + [label for label, _ in runs]
    body = []
    for index, name in enumerate(classes):
        cells = [name]
        for label, rows in runs:
            row = rows[index]
            if row["label"] != name:
                sys.exit(f"path_classes_rst: {label} lists {row['label']} where {name} was expected")
            if int(row["endpoints"]) == 0:
                cells.append("no ends")
            else:
                cells.append(f"{int(row['failing'])} / {float(row['worst_slack_ps']):+.1f}")
        body.append(cells)
    return table(header, body)


def paths(runs):
    body = []
    for label, rows in runs:
        for row in rows:
            if int(row["endpoints"]) == 0:
                continue
            steps = []
            for number in (1, 2, 3):
                name = row.get(f"contributor_{number}", "")
                if name:
                    steps.append(f"{name.split(' (')[0]} {float(row[f'contributor_{number}_ps']):.0f}")
            body.append([label, row["label"], f"{float(row['worst_slack_ps']):+.1f}", row["worst_start"], row["worst_end"],
                         f"{float(row['cell_pct']):.0f}/{float(row['wire_pct']):.0f}", ", ".join(steps)])
    return table(["Run", "Class", "Slack ps", "Start", "End", "Cell/wire %", "Largest steps (ps)"], body)


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("summary", "paths"):
        sys.exit(__doc__)
    runs = [read(argument) for argument in sys.argv[2:]]
    print(summary(runs) if sys.argv[1] == "summary" else paths(runs))


if __name__ == "__main__":
    main()
