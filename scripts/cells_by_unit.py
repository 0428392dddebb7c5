#!/usr/bin/env python3
"""Cells of a flat synthesized netlist by unit, the first part of the register names (u_buffer, u_held)."""
import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
MACROS = ("fakeram_256x64", "kapiti_port")


class CountError(Exception):
    pass


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if name.startswith("u_") else None


def connected_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{} ").split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise CountError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(");") + 2:]
    masters = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        masters[name] = master
        for pin, connection in PIN.findall(pins):
            for net in connected_nets(connection):
                if pin in OUTPUT_PINS:
                    drivers[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)
    if not masters:
        raise CountError(f"{path}: no cell instances read")
    return masters, drivers, loads, inputs


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def count(masters, drivers, loads, inputs, split=None):
    # Registers, clock gates of a unit and macros end the walk. The top's own
    # registers, outside any u_ unit, count as "top".
    def is_end(name):
        master = masters[name]
        return is_register(master) or master in MACROS or (master.startswith("ICG") and unit_of(name))

    driven_by = {net: name for name, nets in drivers.items() for net in nets}
    reached = {}
    read = {}

    def units_fed(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        for net in drivers.get(name, []):
            if not loads.get(net):
                found.add("output ports")
            for load in loads.get(net, []):
                found |= {unit_of(load) or "top"} if is_end(load) else units_fed(load)
        reached[name] = frozenset(found)
        return reached[name]

    def units_read(name):
        if name in read:
            return read[name]
        read[name] = frozenset()
        found = set()
        for net in inputs.get(name, []):
            driver = driven_by.get(net)
            if driver is None:
                found.add("input ports")
            elif is_end(driver):
                found.add(unit_of(driver) or "top")
            else:
                found |= units_read(driver)
        read[name] = frozenset(found)
        return read[name]

    registers = Counter()
    logic = Counter()
    sources = Counter()
    tables = defaultdict(Counter)
    sys.setrecursionlimit(max(10000, 4 * len(masters)))
    for name, master in masters.items():
        if master in MACROS:
            continue
        if is_register(master):
            registers[unit_of(name) or "top"] += 1
            continue
        fed = units_fed(name)
        logic[next(iter(fed)) if len(fed) == 1 else "shared"] += 1
        if split and fed == {split}:
            key = " ".join(sorted(units_read(name)))
            sources[key] += 1
            for net in inputs.get(name, []):
                driver = driven_by.get(net)
                if driver and is_register(masters[driver]) and unit_of(driver) != split:
                    tables[key][re.sub(r"\[.*", "", driver.lstrip("\\"))] += 1
    return registers, logic, sources, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--split", metavar="UNIT", help="also split UNIT's logic by the units whose registers it reads")
    args = parser.parse_args()

    try:
        registers, logic, sources, tables = count(*read_netlist(args.netlist), split=args.split)
    except (OSError, CountError) as error:
        print(f"cells-by-unit: {error}")
        return 1

    # Logic counts with the unit whose registers it feeds; logic that feeds
    # several units is shared.
    units = sorted(set(registers) | set(logic), key=lambda unit: -(registers[unit] + logic[unit]))
    print(f"{'unit':<22}{'registers':>10}{'logic':>8}{'cells':>8}")
    for unit in units:
        print(f"{unit:<22}{registers[unit]:>10}{logic[unit]:>8}{registers[unit] + logic[unit]:>8}")
    total_registers = sum(registers.values())
    total_logic = sum(logic.values())
    print(f"{'all':<22}{total_registers:>10}{total_logic:>8}{total_registers + total_logic:>8}")

    # Registers of other units that the split logic reads directly name the
    # tables it selects from.
    if args.split:
        if not sources:
            print(f"cells-by-unit: no logic counts with {args.split}")
            return 1
        print(f"logic of {args.split} by the units it reads")
        for key, cells in sources.most_common():
            direct = ", ".join(f"{group} {pins}" for group, pins in tables[key].most_common(3))
            print(f"{cells:>8}  {key}" + (f" (direct: {direct})" if direct else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
