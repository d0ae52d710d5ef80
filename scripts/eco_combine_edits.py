#!/usr/bin/env python3
# Combine operation 5 edit

import argparse
import itertools
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ENTRIES = 2
ENTRY_BITS = 68
PREFIX = "eco_combine"

# New cells, all RVT like the combiner's own. The rate cells sit on the
# released combiner's critical paths and the field cells drive wires from the
# descriptor registers, so both take the x2 drive.
INV = "INVx1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
AND3 = "AND3x2_ASAP7_75t_R"
NAND3 = "NAND3x2_ASAP7_75t_R"
NOR3 = "NOR3x2_ASAP7_75t_R"
OR3 = "OR3x2_ASAP7_75t_R"
AO22 = "AO22x2_ASAP7_75t_R"


def released_field(op, draw, region):
    draw = min(draw, 2)
    region = min(region, 2)
    if op == 1:
        return region
    if op == 2:
        return min(draw, region)
    if op == 3:
        return max(draw, region)
    if op == 4:
        return min(draw + region, 2)
    return draw


def patched_field(op, draw, region):
    if op == 5:
        return min(max(min(draw, 2), min(region, 2)), 1)
    return released_field(op, draw, region)


class Edit:
    def __init__(self, path):
        print(f"eco: reading {path}")
        self.design = netlist.read_design(path, "huchen_vrs", {}, boxes={"vrs_tile"})
        self.order = netlist.levelize(self.design)
        self.position = {instance.name: index for index, instance in enumerate(self.order)}
        self.cells = []
        self.moves = []

    def register(self, name):
        matches = [instance for key, instance in self.design.instances.items()
                   if key.startswith(name + "$") and instance.cell is not None and instance.cell.flop]
        if len(matches) != 1:
            raise netlist.Unreadable(f"{len(matches)} registers named {name}, 1 expected")
        instance = matches[0]
        if set(instance.cell.outputs) != {"QN"}:
            raise netlist.Unreadable(f"{instance.name} ({instance.master}) is not a QN-only scan flop")
        return instance

    def net_name(self, net):
        return self.design.net_names[net]

    # Collect the combinational cone behind a net, back to registers and ports
    def cone(self, net):
        found = set()
        nets = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in nets:
                continue
            nets.add(current)
            driver = self.design.drivers[current]
            if driver is None or driver[0] == "port":
                continue
            instance = driver[0]
            if instance.cell.flop or instance.cell.gate:
                continue
            found.add(instance.name)
            for pin in instance.cell.inputs:
                pending.append(instance.pins[pin])
        return found, nets

    # Evaluate the cone with the named registers set and all else unknown
    def evaluate(self, instances, settings):
        values = {}
        for instance, value in settings.items():
            values[instance.pins["QN"]] = 1 - value
        for instance in sorted(instances, key=lambda name: self.position[name]):
            cell_instance = self.design.instances[instance]
            cell = cell_instance.cell
            inputs = {pin: values.get(cell_instance.pins[pin], netlist.X) for pin in cell.inputs}
            for pin in cell.outputs:
                if pin in cell_instance.pins:
                    values[cell_instance.pins[pin]] = cell.ternary(pin, inputs)
        return values

    # Add a cell whose output net is named after it
    def add(self, name, master, pins):
        output = f"{PREFIX}_{name}_y"
        self.cells.append((f"{PREFIX}_{name}", master, {**pins, "Y": output}))
        return output


def main():
    parser = argparse.ArgumentParser(description="Write the cells and connections of the combine operation 5 ECO")
    parser.add_argument("--netlist", required=True, help="final netlist of the released top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        edit = Edit(args.netlist)
        design = edit.design
        operation = [edit.register(f"u_axi_regs.operation[{bit}]") for bit in range(3)]
        descriptor = [edit.register(f"u_desc_in.input_data[{bit}]") for bit in range(68)]
        entries = [[edit.register(f"u_desc_in.entry_data[{entry * ENTRY_BITS + bit}]") for bit in range(64)]
                   for entry in range(ENTRIES)]
        inverted = {instance.name: edit.net_name(instance.pins["QN"]) for instance in operation + descriptor}

        # Find the released combiner's output for each rate bit: the net that
        # both entries load, which follows the released function of the
        # operation and one field of draw and region rates alone
        outputs = {}
        for bit in range(64):
            region = bit // 4
            low = 1 - bit % 2
            field = (bit % 4) // 2
            draw_bits = [descriptor[64 + 2 * field + 1], descriptor[64 + 2 * field]]
            region_bits = [descriptor[4 * region + 2 * field + 1], descriptor[4 * region + 2 * field]]
            cones = [edit.cone(entries[entry][bit].pins["D"]) for entry in range(ENTRIES)]
            shared = cones[0][1] & cones[1][1]
            inside = cones[0][0] | cones[1][0]
            found = None
            for net in sorted(shared, key=lambda net: -edit.position.get(
                    design.drivers[net][0].name if design.drivers[net] and design.drivers[net][0] != "port" else "", -1)):
                driver = design.drivers[net]
                if driver is None or driver[0] == "port" or driver[0].name not in inside:
                    continue
                polarity = None
                for op, draw, value in itertools.product(range(8), range(4), range(4)):
                    settings = {operation[index]: (op >> index) & 1 for index in range(3)}
                    settings.update({draw_bits[0]: draw >> 1, draw_bits[1]: draw & 1,
                                     region_bits[0]: value >> 1, region_bits[1]: value & 1})
                    result = edit.evaluate(edit.cone(net)[0], settings).get(net, netlist.X)
                    expected = (released_field(op, draw, value) >> (1 - low)) & 1
                    if result == netlist.X:
                        polarity = None
                        break
                    this = 0 if result == expected else 1
                    if polarity is None:
                        polarity = this
                    elif polarity != this:
                        polarity = None
                        break
                if polarity is not None:
                    found = (net, polarity)
                    break
            if found is None:
                raise netlist.Unreadable(f"rate bit {bit}: no shared net follows the released combine function")
            net, polarity = found
            loads = design.loads[net]
            for load, pin in loads:
                if load == "port" or load.name not in inside:
                    raise netlist.Unreadable(f"rate bit {bit}: net {edit.net_name(net)} also feeds {load} outside the entries")
            outputs[bit] = (net, polarity, region_bits, draw_bits, low)
            print(f"eco: rate bit {bit:2d} is net {edit.net_name(net)}{' inverted' if polarity else ''}, "
                  f"{len(loads)} loads")

        # Decode operation 5 from the registers' inverted outputs
        op_inverted = [inverted[instance.name] for instance in operation]
        op1 = edit.add("op1", INV, {"A": op_inverted[1]})
        op5 = edit.add("op5", NOR3, {"A": op_inverted[2], "B": op1, "C": op_inverted[0]})
        op5_inverted = edit.add("op5_inverted", OR3, {"A": op_inverted[2], "B": op1, "C": op_inverted[0]})

        # Zero draw field of width and height
        draw_zero = {}
        for field, name in ((1, "width"), (0, "height")):
            draw_zero[field] = edit.add(f"draw_{name}_zero", AND2, {
                "A": inverted[descriptor[64 + 2 * field + 1].name], "B": inverted[descriptor[64 + 2 * field].name]})

        # Each field under operation 5: its low bit is set when draw or region is
        # nonzero, its high bit is clear
        for bit in range(64):
            net, polarity, region_bits, draw_bits, low = outputs[bit]
            field = (bit % 4) // 2
            old = edit.net_name(net)
            if low:
                master, kind = (AND3, "none") if polarity else (NAND3, "any")
                nonzero = edit.add(f"field{bit // 2}_{kind}", master, {
                    "A": inverted[region_bits[0].name], "B": inverted[region_bits[1].name], "C": draw_zero[field]})
                new = edit.add(f"rate{bit}", AO22, {"A1": op5, "A2": nonzero, "B1": op5_inverted, "B2": old})
            elif polarity:
                new = edit.add(f"rate{bit}", OR2, {"A": old, "B": op5})
            else:
                new = edit.add(f"rate{bit}", AND2, {"A": old, "B": op5_inverted})
            edit.moves.append((old, new, sorted(f"{load.name}/{pin}" for load, pin in design.loads[net])))

        check(edit, operation, descriptor, entries, outputs)
    except netlist.Unreadable as error:
        sys.exit(f"eco: FAIL {error}")

    lines = ["# Combine operation 5 edit",
             f"# Generated by scripts/eco_combine_edits.py from the release 1.0 netlist; {len(edit.cells)} cells,",
             f"# {len(edit.moves)} rate nets moved to them. Regenerate it rather than editing.", ""]
    lines.append("# New cells: name, master, pin and net pairs")
    for name, master, pins in edit.cells:
        lines.append(f"eco_cell {name} {master} {{{' '.join(f'{pin} {{{net}}}' for pin, net in pins.items())}}}")
    lines += ["", "# Loads moved from each released rate net to its new one"]
    for old, new, loads in edit.moves:
        lines.append(f"eco_move_loads {{{old}}} {{{new}}} {{{' '.join('{' + load + '}' for load in loads)}}}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco: wrote {args.output} ({len(edit.cells)} cells, {len(edit.moves)} nets moved)")


# Simulate the cone of every entry register's D pin with the edit spliced in,
# for every operation, draw and region field, against the patched function
def check(edit, operation, descriptor, entries, outputs):
    cells = netlist.read_liberty(netlist.kit_liberty(), {master for _, master, _ in edit.cells})
    moved = {}
    for old, new, loads in edit.moves:
        for load in loads:
            moved[load] = new
    accepted = edit.register("u_desc_in.accepted")
    write_pointer = edit.register("u_desc_in.write_pointer")
    mismatches = 0
    cases = 0
    for bit, entry in itertools.product(range(64), range(ENTRIES)):
        net, polarity, region_bits, draw_bits, low = outputs[bit]
        register = entries[entry][bit]
        instances = sorted(edit.cone(register.pins["D"])[0], key=lambda name: edit.position[name])
        for op, draw, value in itertools.product(range(8), range(4), range(4)):
            settings = {operation[index]: (op >> index) & 1 for index in range(3)}
            settings.update({draw_bits[0]: draw >> 1, draw_bits[1]: draw & 1,
                             region_bits[0]: value >> 1, region_bits[1]: value & 1,
                             accepted: 1, write_pointer: entry})
            released = edit.evaluate(instances, settings)
            named = {edit.net_name(key): result for key, result in released.items()}
            for name, master, pins in edit.cells:
                cell = cells[master]
                inputs = {pin: named.get(pins[pin], netlist.X) for pin in cell.inputs}
                named[pins["Y"]] = cell.ternary("Y", inputs)
            values = {}
            for instance, setting in settings.items():
                values[instance.pins["QN"]] = 1 - setting
            for name in instances:
                instance = edit.design.instances[name]
                inputs = {}
                for pin in instance.cell.inputs:
                    key = f"{name}/{pin}"
                    inputs[pin] = named[moved[key]] if key in moved else values.get(instance.pins[pin], netlist.X)
                for pin in instance.cell.outputs:
                    if pin in instance.pins:
                        values[instance.pins[pin]] = instance.cell.ternary(pin, inputs)
            result = values.get(register.pins["D"], netlist.X)
            expected = (patched_field(op, draw, value) >> (1 - low)) & 1
            cases += 1
            if result != expected:
                mismatches += 1
                if mismatches <= 5:
                    print(f"eco: entry {entry} rate bit {bit}, op {op}, draw {draw}, region {value}: D {result}, "
                          f"expected {expected}")
    if mismatches:
        raise netlist.Unreadable(f"{mismatches} of {cases} edited entry inputs differ from the patched combine function")
    print(f"eco: all {cases} entry inputs (2 entries x 64 bits x 8 operations x 16 draw x 16 region fields) "
          "follow the patched combine function")


if __name__ == "__main__":
    main()
