#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from netlist import Unreadable

REPAIR_PREFIXES = ("rebuffer", "split", "load_slew", "max_length", "max_cap", "wire", "repeater", "buffer")
PORT_PREFIXES = ("input", "output")


def read_activity(path):
    if not os.path.exists(path):
        raise Unreadable(f"no activity file {path}")
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise Unreadable(f"{path} holds no pin activity")
    return rates


def read_instances(path):
    if not os.path.exists(path):
        raise Unreadable(f"no instance power table {path}")
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                         float(row["leakage_w"]))
            except (KeyError, ValueError) as error:
                raise Unreadable(f"{path}: unparsed row {row}") from error
    if not rows:
        raise Unreadable(f"{path} has no instances")
    return rows


def synthesized_masters(path):
    masters = {}
    for _, instances, _ in netlist.parse_verilog(path).values():
        for master, name, _ in instances:
            masters[name] = master
    return masters


def register_name(instance):
    """Register of a flop instance, with bit and entry indices folded."""
    name = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of_name(instance, level):
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", instance)
    return match.group(1) if match else f"{level} (own)"


def cell_size(master):
    match = re.match(r"(.*?)x(\d+p?\d*[a-z]*)_ASAP7_75t_(\w+)$", master)
    return match.groups() if match else (master, "", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder with power/ and activity/")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--block-lef", help="LEF of a hardened block placed in this level")
    parser.add_argument("--period", type=float, default=1.0, help="clock period in ns of the workload")
    parser.add_argument("--json", help="write the tables here too")
    arguments = parser.parse_args()

    print(f"power: reading {arguments.run}", flush=True)
    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.exists(report_path):
        raise Unreadable(f"no sign-off report {report_path}")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Unreadable(f"{report_path} lacks {', '.join(missing)}")
    rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    boxes = netlist.read_lef_pins(arguments.block_lef) if arguments.block_lef else {}
    design = netlist.read_def(arguments.def_path, boxes=boxes, corner="TT")
    masters = synthesized_masters(arguments.synth)
    every_cycle = 2.0 / (arguments.period * 1e-9) * 0.99

    # classify each cell
    def drives_clock(instance):
        for pin, net in instance.pins.items():
            if instance.cell is None or pin not in instance.cell.outputs:
                continue
            for load, load_pin in design.loads[net]:
                if load == "port":
                    continue
                if load.cell is None and load.master in boxes and load_pin == "clk":
                    return True
                if load.cell is not None and (load.cell.flop or load.cell.gate) and load_pin in ("CLK", "GCLK"):
                    return True
                if load.cell is not None and load.master.startswith("ICG") and load_pin == "CLK":
                    return True
        return False

    classes = {}
    free_registers = collections.Counter()
    gated_flops = free_flops = 0
    for name, instance in design.instances.items():
        master = instance.master
        if name not in rows and not master.startswith(("TAPCELL", "FILLER", "DECAP")) and master not in boxes:
            raise Unreadable(f"{name} has no row in the power table")
        if master in boxes:
            kind = "hardened blocks"
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "fill, decap and taps"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif instance.cell is not None and instance.cell.flop:
            rate = rates.get(f"{name}.CLK")
            if rate is None:
                raise Unreadable(f"no clock activity for {name}")
            if rate >= every_cycle:
                kind = "flops, free-running clock"
                free_flops += 1
                free_registers[register_name(name)] += 1
            else:
                kind = "flops, gated clock"
                gated_flops += 1
        elif name.startswith("spare_"):
            kind = "spares"
        elif master.startswith("TIE"):
            kind = "tie cells"
        elif name.startswith("hold"):
            kind = "hold buffers"
        elif name.startswith(("clkbuf", "clkinv", "clkload")) or drives_clock(instance):
            kind = "clock tree buffers and inverters"
        elif name.startswith(PORT_PREFIXES):
            kind = "port buffers"
        elif name.startswith(REPAIR_PREFIXES):
            kind = "buffers from repair"
        elif name in masters and masters[name] != master:
            kind = "cells resized by repair"
        else:
            kind = "other logic"
        classes[name] = kind

    # attribute each cell to the unit of the registers that it feeds
    units = {}

    def unit_of(instance, depth=0):
        if instance.name in units:
            return units[instance.name]
        if instance.cell is not None and instance.cell.flop:
            units[instance.name] = unit_of_name(instance.name, arguments.level)
            return units[instance.name]
        if instance.master in boxes:
            units[instance.name] = "tiles"
            return "tiles"
        units[instance.name] = "ports"
        votes = collections.Counter()
        if depth < 400 and instance.cell is not None:
            for pin, net in instance.pins.items():
                if pin not in instance.cell.outputs:
                    continue
                for load, _ in design.loads[net]:
                    votes["ports" if load == "port" else unit_of(load, depth + 1)] += 1
        if instance.master.startswith("ICG"):
            votes.clear()
            match = re.match(r"(u_[A-Za-z0-9_]+)\.", instance.name)
            if match:
                votes[match.group(1)] += 1
        if votes:
            units[instance.name] = votes.most_common(1)[0][0]
        return units[instance.name]

    sys.setrecursionlimit(20000)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, kind in classes.items():
        instance = design.instances[name]
        if name not in rows:
            by_class[kind][0] += 1
            continue
        _, internal, switching, leakage = rows[name]
        total = (internal + switching + leakage) * 1e3
        entry = by_class[kind]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total
        if kind in ("fill, decap and taps", "hardened blocks"):
            continue
        if kind in ("clock tree buffers and inverters",):
            unit = "clock tree"
        else:
            unit = unit_of(instance)
        by_unit[unit][0] += 1
        by_unit[unit][1] += int(instance.cell is not None and instance.cell.flop)
        by_unit[unit][2] += total
    macro = figures.get("macro_power_mw", 0.0)
    listed = sum(entry[4] for entry in by_class.values())
    own = figures["power_mw"] - macro
    print(f"power: {len(classes)} instances, {listed:.3f} mW in the table, {own:.3f} mW of the level's own")
    if abs(listed - own) > 0.01 * max(own, 1e-9):
        raise Unreadable(f"instance power sums to {listed:.3f} mW against the run's {own:.3f} mW")

    tables = {
        "figures": {name: figures[name] for name in needed},
        "classes": {kind: entry for kind, entry in by_class.items()},
        "units": {unit: entry for unit, entry in by_unit.items()},
        "free_running_flops": free_flops,
        "gated_flops": gated_flops,
        "free_running_registers": dict(free_registers),
    }

    print(f"\nComponents of {arguments.level} (mW)\n")
    for name in needed:
        print(f"  {name:28s} {figures[name]:9.3f}")
    print(f"\nBy cell class (mW)\n")
    print(f"  {'class':36s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for kind, entry in sorted(by_class.items(), key=lambda item: -item[1][4]):
        print(f"  {kind:36s} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:9.4f} {entry[4]:9.3f}")
    print(f"\nBy unit, logic counted with the registers that it feeds (mW)\n")
    print(f"  {'unit':24s} {'cells':>6s} {'flops':>6s} {'total':>9s}")
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        print(f"  {unit:24s} {entry[0]:6d} {entry[1]:6d} {entry[2]:9.3f}")
    print(f"\nFlops clocked in every cycle: {free_flops}; on a gated clock: {gated_flops}\n")
    for register, count in sorted(free_registers.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {register:56s} {count:5d}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(tables, handle, indent=1)
    print("power: table written", flush=True)


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"power: FAIL {error}", file=sys.stderr)
        sys.exit(1)
