#!/usr/bin/env python3
"""Tables the setup paths by class that scripts/path_classes.tcl wrote under
PREFIX (PREFIX.run.tsv, PREFIX.endpoints.tsv, PREFIX.paths.rpt) into
PREFIX.txt and PREFIX.csv, and prints the table.

usage: path_classes.py PREFIX

Each endpoint counts once, in the class of its worst path. The cell and wire
shares and the largest steps are read from the report of each class's worst
path. The run fails if an input is missing or cannot be read, if no endpoint
was found, or if the failing endpoints counted here differ from the timer's own
count and sum.
"""
import csv
import re
import sys

CLASSES = [
    ("held", "held-entry update"),
    ("draw", "draw and table"),
    ("decision", "decision and configuration"),
    ("sram", "SRAM read and write"),
    ("stream_data", "stream data"),
    ("handshake", "stream handshake"),
    ("register", "register port"),
    ("test", "scan and memory test"),
    ("other", "other"),
]
RUN_KEYS = ["scope", "mode", "corner", "source", "parasitics", "clocks", "endpoints", "violations", "tns_ps", "wns_ps"]
CONTRIBUTORS = 3


class Unreadable(Exception):
    pass


def read_run(path):
    facts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Unreadable("%s line %d: %r" % (path, number, line))
            facts[fields[0]] = fields[1]
    missing = [key for key in RUN_KEYS if key not in facts]
    if missing:
        raise Unreadable("%s has no %s" % (path, ", ".join(missing)))
    return facts


def read_endpoints(path):
    names = {name for name, _ in CLASSES}
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "class\tslack_ps\tstart\tend":
            raise Unreadable("%s: header %r" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unreadable("%s line %d: %r" % (path, number, line))
            name, slack, start, end = fields
            if name not in names:
                raise Unreadable("%s line %d: %s is in no class (%r)" % (path, number, end, name))
            try:
                slack = float(slack)
            except ValueError:
                raise Unreadable("%s line %d: slack %r" % (path, number, fields[1]))
            if end in rows:
                raise Unreadable("%s line %d: endpoint %s is listed twice" % (path, number, end))
            rows[end] = (name, slack, start)
    return rows


PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+)\s+\(net\)\s*$")
ARRIVAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data arrival time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def parse_path(lines, where):
    """The steps of one path of a report_checks -format full -fields {input_pin net}
    report: a list of (kind, delay, name), the data path delay and the slack."""
    endpoint = None
    steps = []
    first_time = None
    arrival = None
    slack = None
    net = None
    in_data = False
    for line in lines:
        if line.startswith("Endpoint:"):
            endpoint = line.split()[1]
            continue
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group(1))
            continue
        if arrival is not None:
            continue
        match = ARRIVAL_LINE.match(line)
        if match:
            arrival = float(match.group(1))
            continue
        match = NET_LINE.match(line)
        if match and in_data:
            net = match.group(1)
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        if not in_data:
            in_data = True
            first_time = time - delay
        if net is not None:
            steps.append(("wire", delay, "net " + net))
            net = None
        elif cell in ("in", "out"):
            steps.append(("cell", delay, "%s (port drive)" % pin))
        else:
            steps.append(("cell", delay, "%s (%s)" % (pin.rsplit("/", 1)[0], cell)))
    if endpoint is None or arrival is None or slack is None or not steps:
        raise Unreadable("%s: no whole path in the report" % where)
    total = arrival - first_time
    summed = sum(delay for _, delay, _ in steps)
    if abs(summed - total) > 0.05 * len(steps) + 0.1:
        raise Unreadable("%s: steps add up to %.1f ps, the data path is %.1f ps" % (where, summed, total))
    return endpoint, steps, total, slack


def read_reports(path):
    """The worst path of each class, by the block that starts 'class NAME SLACK END'."""
    blocks = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("class "):
                fields = line.split(" ", 3)
                if len(fields) != 4:
                    raise Unreadable("%s: %r" % (path, line))
                current = fields[1]
                blocks[current] = {"slack": float(fields[2]), "end": fields[3], "lines": []}
            elif current is not None:
                blocks[current]["lines"].append(line)
    worst = {}
    for name, block in blocks.items():
        paths = [[]]
        for line in block["lines"]:
            if line.startswith("Startpoint:") and paths[-1]:
                paths.append([])
            paths[-1].append(line)
        chosen = None
        for lines in paths:
            endpoint, steps, total, slack = parse_path(lines, "%s, class %s" % (path, name))
            if (block["end"] in (endpoint, ) or block["end"].startswith(endpoint + "/")) and abs(slack - block["slack"]) <= 0.15:
                chosen = (steps, total)
                break
        if chosen is None:
            raise Unreadable("%s, class %s: no path to %s with slack %.1f ps" % (path, name, block["end"], block["slack"]))
        worst[name] = {"end": block["end"], "slack": block["slack"], "steps": chosen[0], "total": chosen[1]}
    return worst


def summarize(rows, worst):
    table = []
    for name, label in CLASSES:
        members = [(slack, end, start) for end, (klass, slack, start) in rows.items() if klass == name]
        line = {"class": name, "label": label, "endpoints": len(members),
                "failing": sum(1 for slack, _, _ in members if slack < 0),
                "tns_ps": sum(slack for slack, _, _ in members if slack < 0)}
        if members:
            if name not in worst:
                raise Unreadable("class %s has %d endpoints and no report of its worst path" % (name, len(members)))
            slack = min(members)[0]
            path = worst[name]
            if path["end"] not in rows or rows[path["end"]][0] != name:
                raise Unreadable("class %s: its reported worst path ends at %s, not one of its endpoints" % (name, path["end"]))
            if abs(path["slack"] - slack) > 0.05:
                raise Unreadable("class %s: the reported worst path has %.1f ps, its endpoints go down to %.1f ps"
                                 % (name, path["slack"], slack))
            start = rows[path["end"]][2]
            cell = sum(delay for kind, delay, _ in path["steps"] if kind == "cell")
            wire = sum(delay for kind, delay, _ in path["steps"] if kind == "wire")
            total = cell + wire
            largest = sorted(path["steps"], key=lambda step: -step[1])[:CONTRIBUTORS]
            line.update({"worst_slack_ps": path["slack"], "worst_start": start, "worst_end": path["end"],
                         "data_delay_ps": path["total"],
                         "cell_pct": 100.0 * cell / total if total > 0 else 0.0,
                         "wire_pct": 100.0 * wire / total if total > 0 else 0.0,
                         "contributors": [(step[2], step[1]) for step in largest]})
        table.append(line)
    return table


def text_table(facts, table):
    lines = ["Setup paths by class: %s, %s mode, %s corner" % (facts["scope"], facts["mode"], facts["corner"]),
             "Design %s, parasitics from %s, %s clocks." % (facts["source"], facts["parasitics"], facts["clocks"]),
             "Endpoints %s, failing %s, worst slack %s ps, total negative slack %s ps."
             % (facts["endpoints"], facts["violations"], facts["wns_ps"], "%.1f" % float(facts["tns_ps"])),
             ""]
    last = "Worst start / worst end / largest steps (ps)"
    head = "%-27s %6s %7s %9s %10s %7s %6s %6s  %s" % ("Class", "Ends", "Failing", "Worst ps", "TNS ps", "Data ps",
                                                        "Cell %", "Wire %", last)
    indent = " " * (len(head) - len(last))
    lines += [head, "-" * len(head)]
    for line in table:
        if not line["endpoints"]:
            lines.append("%-27s %6d %7s %9s %10s %7s %6s %6s  %s" % (line["label"], 0, "-", "-", "-", "-", "-", "-", "-"))
            continue
        lines.append("%-27s %6d %7d %9.1f %10.1f %7.1f %6.1f %6.1f  %s" % (
            line["label"], line["endpoints"], line["failing"], line["worst_slack_ps"], line["tns_ps"],
            line["data_delay_ps"], line["cell_pct"], line["wire_pct"], line["worst_start"]))
        lines.append(indent + line["worst_end"])
        lines.append(indent + ", ".join("%s %.1f" % item for item in line["contributors"]))
    return "\n".join(lines) + "\n"


def write_csv(path, facts, table):
    header = ["scope", "mode", "corner", "class", "label", "endpoints", "failing", "worst_slack_ps", "tns_ps",
              "worst_start", "worst_end", "data_delay_ps", "cell_pct", "wire_pct"]
    for index in range(1, CONTRIBUTORS + 1):
        header += ["contributor_%d" % index, "contributor_%d_ps" % index]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for line in table:
            row = [facts["scope"], facts["mode"], facts["corner"], line["class"], line["label"], line["endpoints"],
                   line["failing"]]
            if line["endpoints"]:
                row += ["%.1f" % line["worst_slack_ps"], "%.1f" % line["tns_ps"], line["worst_start"],
                        line["worst_end"], "%.1f" % line["data_delay_ps"], "%.1f" % line["cell_pct"],
                        "%.1f" % line["wire_pct"]]
                for name, delay in line["contributors"]:
                    row += [name, "%.1f" % delay]
                row += [""] * (len(header) - len(row))
            else:
                row += [""] * (len(header) - len(row))
            writer.writerow(row)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    prefix = sys.argv[1]
    name = prefix
    try:
        facts = read_run(prefix + ".run.tsv")
        name = "%s %s %s" % (facts["scope"], facts["mode"], facts["corner"])
        rows = read_endpoints(prefix + ".endpoints.tsv")
        if not rows:
            raise Unreadable("no endpoint was found")
        if len(rows) != int(facts["endpoints"]):
            raise Unreadable("%d endpoints listed, the session found %s" % (len(rows), facts["endpoints"]))
        # The timer keeps an endpoint's slack in single precision, so an
        # endpoint within 0.01 ps of zero may fall on either side in its count.
        failing = sum(1 for _, slack, _ in rows.values() if slack < 0)
        low = sum(1 for _, slack, _ in rows.values() if slack < -0.01)
        high = sum(1 for _, slack, _ in rows.values() if slack < 0.01)
        if not low <= int(facts["violations"]) <= high:
            raise Unreadable("%d failing endpoints counted in classes, the timer has %s" % (failing, facts["violations"]))
        # The timer adds its slacks in single precision.
        tns = sum(slack for _, slack, _ in rows.values() if slack < 0)
        if abs(tns - float(facts["tns_ps"])) > max(0.05, 1e-4 * abs(float(facts["tns_ps"]))):
            raise Unreadable("the classes' negative slack adds up to %.2f ps, the timer's to %.2f ps"
                             % (tns, float(facts["tns_ps"])))
        worst = read_reports(prefix + ".paths.rpt")
        table = summarize(rows, worst)
    except (OSError, ValueError, Unreadable) as error:
        print("FAIL path-classes %s: %s" % (name, error))
        sys.exit(1)
    text = text_table(facts, table)
    with open(prefix + ".txt", "w") as handle:
        handle.write(text)
    write_csv(prefix + ".csv", facts, table)
    print(text, end="")
    print("path-classes %s: %s.txt, %s.csv" % (name, prefix, prefix))


if __name__ == "__main__":
    main()
