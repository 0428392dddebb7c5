#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
import sim_netlist

SOURCES = os.environ.get("SIM_SOURCES", ".")
SRAM_MODEL = os.path.join(SOURCES, "models/fakeram_256x64.sv")
MODELS = ["models/ICGx2_ASAP7_75t_R.sv", "models/AO22x2_ASAP7_75t_R.sv", "models/INVx2_ASAP7_75t_R.sv"]
BENCH = os.path.join(SOURCES, "tests/sim/mbist_tb.sv")
SIGNALS = "clk rst_n reg_clk reg_rst_n test_mode scan_en scan_clk scan_in scan_out mbist_en mbist_done mbist_fail"
CONTROLS = "mbist_done mbist_fail"
PORTS = 4
RAMS = 8
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?")


class FaultError(Exception):
    pass


def reference(bit):
    if bit.startswith("1'b"):
        raise FaultError(f"flop output tied to {bit}")
    if SIMPLE.fullmatch(bit):
        return bit
    match = re.fullmatch(r"(.*)(\[\d+\])", bit)
    return f"\\{match.group(1)} {match.group(2)}" if match else f"\\{bit} "


def flop_output(module, name, scope):
    # scan flops give QN, plain flops Q
    found = [(cell, pins) for cell, instance, pins in module.instances
             if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        raise FaultError(f"{len(found)} flops named {name} in {module.name}")
    cell, pins = found[0]
    for pin, invert in (("QN", "~"), ("Q", "")):
        if pins.get(pin):
            return invert + scope + reference(pins[pin][0])
    raise FaultError(f"{name} ({cell}) has no Q or QN")


def sram_lane(name):
    # order of the controllers' read data: bank 1 over bank 0, state over profile
    match = re.fullmatch(r"u_buffer\.u_bank(\d)_ram(\d)\.u_ram", name)
    if match:
        return f"bank{match.group(1)}.ram{match.group(2)}", 4 * int(match.group(1)) + int(match.group(2))
    match = re.fullmatch(r"u_(profile|state)_ram(\d)\.u_ram", name)
    if match:
        return f"{match.group(1)}{match.group(2)}", (4 if match.group(1) == "state" else 0) + int(match.group(2))
    raise FaultError(f"SRAM {name} has no place in a controller")


def srams(module):
    return [name for cell, name, pins in module.instances if cell == "fakeram_256x64"]


def find_positions(modules, top):
    # Each position lists its instance path, the controller group whose
    # failure flop must rise, and the mismatch lane of that controller.
    module = modules[top]
    partitions = sorted((name, cell) for cell, name, pins in module.instances
                        if cell in modules and srams(modules[cell]))
    if len(partitions) != PORTS:
        raise FaultError(f"{len(partitions)} partitions with SRAMs, expected {PORTS}")
    positions = []
    lanes = []
    for group, (instance, cell) in enumerate(partitions):
        if instance != f"u_port{group}":
            raise FaultError(f"partition {instance} out of order")
        names = srams(modules[cell])
        if len(names) != RAMS:
            raise FaultError(f"{instance} holds {len(names)} SRAMs, expected {RAMS}")
        for name in names:
            label, lane = sram_lane(name)
            positions.append({"name": f"port{group}.{label}", "path": f"{instance}.{name}",
                              "site": f"{instance},{name}", "group": group, "lane": RAMS * group + lane})
        lanes += [flop_output(modules[cell], f"u_mbist.mismatch[{lane}]", instance + ".") for lane in range(RAMS)]
    names = srams(module)
    if len(names) != RAMS:
        raise FaultError(f"{top} holds {len(names)} SRAMs, expected {RAMS}")
    for name in names:
        label, lane = sram_lane(name)
        positions.append({"name": f"top.{label}", "path": name, "site": name, "group": PORTS,
                          "lane": RAMS * PORTS + lane})
    lanes += [flop_output(module, f"u_mbist.mismatch[{lane}]", "") for lane in range(RAMS)]
    groups = [flop_output(module, f"mbist_fail_stage[{group}]", "") for group in range(PORTS + 1)]

    if len({position["lane"] for position in positions}) != len(positions):
        raise FaultError("two SRAMs on one mismatch lane")
    for index, position in enumerate(sorted(positions, key=lambda position: position["lane"])):
        position["index"] = index
        position["address"] = (37 * index + 5) % 256
        position["bit"] = (13 * index + 17) % 64
    bind = (f"bind {top} mbist_fault_monitor #(.GROUPS({len(groups)}), .LANES({len(lanes)})) monitor (\n"
            f"  .clk           (clk),\n"
            f"  .group_fail    ({{{', '.join(reversed(groups))}}}),\n"
            f"  .lane_mismatch ({{{', '.join(reversed(lanes))}}})\n);\n")
    return sorted(positions, key=lambda position: position["index"]), bind


def run(position, folder, netlists, threads, fault):
    log = os.path.join(folder, "runs", position["name"] + ".log")
    command = ["tools/sim_netlist.sh", log, "mbist_tb", "-I", folder, os.path.join(folder, "cells.v"),
               SRAM_MODEL] + MODELS + netlists + [BENCH, os.path.join(folder, "bind.sv")]
    if fault:
        command += [f"+fault_site={position['site']}", f"+fault_address={position['address']}",
                    f"+fault_bit={position['bit']}"]
    start = time.time()
    status = subprocess.run(command, env=dict(os.environ, SIM_THREADS=str(threads))).returncode
    return status, time.time() - start, log


def judge(position, status, log):
    # Returns the reason why the position does not count as failed, or None.
    if not os.path.isfile(log):
        return "no log"
    text = open(log, errors="replace").read()
    if "timed out" in text:
        return "simulation timed out"
    result = re.search(r"^mbist_done after (\d+) cycles, mbist_fail (\S+)$", text, re.M)
    placed = re.search(r"^FAULT (on|off) address (\d+) bit (\d+) reads (\d+) spread (\S+) path (\S*)$", text, re.M)
    seen = re.search(r"^FAULT groups ([01xz]+) lanes ([01xz]+)$", text, re.M)
    if not result or not placed or not seen:
        return f"log not parsed (exit {status})"
    if status == 0 or result.group(2) != "1" or not re.search(r"MBIST FAIL: mbist_fail is 1$", text, re.M):
        return f"mbist_fail {result.group(2)} after {result.group(1)} cycles (exit {status})"
    if placed.group(1) != "on" or int(placed.group(4)) == 0:
        return "no SRAM took the fault"
    if placed.group(5) != "0":
        return "the fault reached more than one SRAM"
    expected = "mbist_tb.dut." + position["path"]
    if placed.group(6) != expected and not placed.group(6).startswith(expected + "."):
        return f"the fault went to {placed.group(6)}"
    groups, lanes = seen.group(1), seen.group(2)
    want_groups = "".join("1" if bit == position["group"] else "0" for bit in reversed(range(len(groups))))
    want_lanes = "".join("1" if bit == position["lane"] else "0" for bit in reversed(range(len(lanes))))
    if groups != want_groups:
        return f"failure flops {groups}, expected {want_groups}"
    if lanes != want_lanes:
        return f"mismatch lanes {lanes}, expected {want_lanes}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--off", default="", help="positions run without a fault")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    folder = arguments.out
    off = set(arguments.off.split())

    for path in arguments.netlists + [SRAM_MODEL, BENCH] + MODELS:
        if not os.path.isfile(path):
            print(f"FAIL MBIST faults: no file {path}")
            return 1
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "runs"))

    # bench files and positions
    try:
        sim_netlist.write_cells(arguments.netlists, MODELS + [SRAM_MODEL], os.path.join(folder, "cells.v"))
        sim_netlist.write_instance(arguments.netlists, arguments.top, SIGNALS.split(), CONTROLS.split(),
                                   os.path.join(folder, "instance.svh"))
        positions, bind = find_positions(sim_netlist.read_netlist(arguments.netlists), arguments.top)
    except (sim_netlist.NetlistError, FaultError) as error:
        print(f"FAIL MBIST faults: {error}")
        return 1
    unknown = off - {position["name"] for position in positions}
    if unknown:
        print(f"FAIL MBIST faults: no position {' '.join(sorted(unknown))}")
        return 1
    with open(os.path.join(folder, "bind.sv"), "w") as handle:
        handle.write(bind)

    # one simulation per position
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, position, folder, arguments.netlists, arguments.threads,
                               position["name"] not in off) for position in positions]
        results = [future.result() for future in futures]
    wall = time.time() - start

    lines = []
    misses = 0
    for position, (status, seconds, log) in zip(positions, results):
        reason = judge(position, status, log)
        misses += reason is not None
        lines.append(f"{position['name']:<17} mbist_tb.dut.{position['path']:<40} {'no' if reason else 'yes'}")
        print(f"{position['name']:<17} word {position['address']:>3} bit {position['bit']:>2}  "
              f"{seconds:5.1f} s  {'FAIL ' + reason if reason else 'mbist_fail, own group and lane'}")
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(positions)} runs in {wall:.0f} s wall, {arguments.jobs} at a time with {arguments.threads} thread each")
    if misses or len(positions) != PORTS * RAMS + RAMS:
        print(f"MBIST FAULTS FAIL: {misses} of {len(positions)} positions without a BIST failure of their own")
        return 1
    print(f"MBIST FAULTS PASS: each of {len(positions)} SRAMs fails BIST alone, in its own group and lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
