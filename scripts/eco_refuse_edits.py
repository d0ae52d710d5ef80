#!/usr/bin/env python3
# Reserved-operation refusal edit

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

X = netlist.X
PREFIX = "eco_refuse"

# Highest metal of the edit's routing; every net that it changes must be
# wired no higher before the edit
TOP_LAYER = 4

# Gates of the edit, each taken from one spare kit: kind, name, and the
# function that its output net must carry. The refusal steers each operation
# register's data to its own value, so the registers' select, which lies on
# the paths from the reset and test inputs, keeps its released timing.
GATES = [
    ("NAND2x2", "reserved_n", "low for OP 6 and 7 (WDATA[2:1] both high)"),
    ("NAND2x2", "combine_write_n", "low for an accepted COMBINE write with WSTRB[0]"),
    ("NOR2x2", "refused", "a COMBINE write of OP 6 or 7"),
    ("INVx2", "refused_n", "inverse of refused"),
    ("AO22x2", "operation0_data", "WDATA[0], or operation[0] when refused"),
    ("AO22x2", "operation1_data", "WDATA[1], or operation[1] when refused"),
    ("AO22x2", "operation2_data", "WDATA[2], or operation[2] when refused"),
    ("INVx2", "error_keep_n", "inverse of the released write_error next state"),
    ("NAND2x2", "error_next", "write_error next state, also set by a refused write"),
]


class EditError(Exception):
    pass


def check(condition, text):
    if not condition:
        raise EditError(text)


class Netlist:
    def __init__(self, path):
        print(f"eco: reading {path}")
        self.design = netlist.read_design(path, "huchen_vrs", {}, boxes={"vrs_tile"})

    def net(self, index):
        return self.design.net_names[index]

    def index(self, name):
        check(name in self.design.net_index, f"no net {name}")
        return self.design.net_index[name]

    def register(self, name):
        matches = [instance for key, instance in self.design.instances.items()
                   if key.startswith(name + "$") and instance.cell is not None and instance.cell.flop]
        check(len(matches) == 1, f"{len(matches)} registers named {name}, 1 expected")
        return matches[0]

    def driver(self, net):
        driver = self.design.drivers[net]
        check(driver is not None, f"net {self.net(net)} has no driver")
        return driver

    # Follow buffers back from a net to the first cell that is not one
    def through_buffers(self, net):
        chain = []
        while True:
            instance, pin = self.driver(net)
            if instance == "port":
                return net, None, chain
            repeater = instance.cell.repeater()
            if repeater is None:
                return net, instance, chain
            check(repeater[1] == 0, f"{instance.name} inverts on the way back from {self.net(net)}")
            chain.append(instance)
            net = instance.pins[repeater[0]]

    # Name the register whose value a net carries through buffers and an odd
    # count of inverters, since the scan flops give QN only
    def held_value(self, net):
        inversions = 0
        while True:
            instance, pin = self.driver(net)
            check(instance != "port", f"net {self.net(net)} comes from a port")
            if instance.cell.flop:
                return instance.name if pin == "QN" and inversions % 2 == 1 else None
            repeater = instance.cell.repeater()
            if repeater is None:
                return None
            inversions += repeater[1]
            net = instance.pins[repeater[0]]

    # Every net that carries a QN-only register's value, through buffers and
    # an odd count of inverters
    def value_nets(self, register):
        found = []
        pending = [(register.pins["QN"], 0)]
        while pending:
            net, inversions = pending.pop()
            if inversions % 2 == 1:
                found.append(net)
            for instance, _ in self.design.loads[net]:
                repeater = instance.cell.repeater() if instance.cell is not None else None
                if repeater is None:
                    continue
                for output in instance.cell.outputs:
                    if output in instance.pins:
                        pending.append((instance.pins[output], inversions + repeater[1]))
        return found

    def port_of(self, net):
        net, instance, _ = self.through_buffers(net)
        check(instance is None, f"net {self.net(net)} does not come from a port through buffers")
        return self.design.drivers[net][1]

    # The cell's output as a truth table over the named pins, all others unknown
    def function(self, instance, output, pins):
        table = []
        for value in range(1 << len(pins)):
            values = {pin: X for pin in instance.cell.inputs}
            for bit, pin in enumerate(pins):
                values[pin] = (value >> bit) & 1
            table.append(instance.cell.ternary(output, values))
        return table

    def expect_function(self, instance, pins, rule, text):
        output = next(iter(instance.cell.outputs))
        table = self.function(instance, output, pins)
        wanted = [int(rule(*[(value >> bit) & 1 for bit in range(len(pins))])) for value in range(1 << len(pins))]
        check(table == wanted, f"{instance.name} ({instance.master}) is not {text}")
        return instance.pins[output]


def find_nets(design):
    # Operation registers: each is loaded through AO32 (select, not in reset, WDATA) | (held, not select)
    nets = {}
    loads = {}
    select = None
    for bit in range(3):
        register = design.register(f"u_axi_regs.operation[{bit}]")
        check(set(register.cell.outputs) == {"QN"}, f"{register.name} is not a QN-only scan flop")
        _, cell, _ = design.through_buffers(register.pins["D"])
        check(cell is not None and set(cell.cell.inputs) == {"A1", "A2", "A3", "B1", "B2"},
              f"operation[{bit}] is not loaded through a five-input AND-OR cell")
        design.expect_function(cell, ["A1", "A2", "A3", "B1", "B2"],
                               lambda a1, a2, a3, b1, b2: (a1 and a2 and a3) or (b1 and b2),
                               "(A1 & A2 & A3) | (B1 & B2)")
        check(select in (None, cell.pins["A1"]), f"operation[{bit}] has a select of its own")
        select = cell.pins["A1"]
        check(design.port_of(cell.pins["A3"]) == f"s_axi_wdata[{bit}]", f"operation[{bit}] does not load WDATA[{bit}]")
        check(design.held_value(cell.pins["B1"]) == register.name, f"operation[{bit}] does not hold its own value")
        nets[f"wdata{bit}"] = cell.pins["A3"]
        nets[f"operation{bit}"] = design.value_nets(register)
        loads[f"wdata{bit}"] = f"{cell.name}/A3"

    # Select: AO21 of (address and WSTRB, accepted write) or reset
    cell, _ = design.driver(select)
    check(cell != "port" and set(cell.cell.inputs) == {"A1", "A2", "B"}, "the select is not an AND-OR of three inputs")
    design.expect_function(cell, ["A1", "A2", "B"], lambda a1, a2, b: (a1 and a2) or b, "(A1 & A2) | B")
    nets["address_hit"] = cell.pins["A1"]
    nets["write_enable"] = cell.pins["A2"]

    # Write error register: its buffered next state comes from one logic cell
    register = design.register("u_axi_regs.write_error")
    error_next, cell, chain = design.through_buffers(register.pins["D"])
    check(cell is not None, "write_error is loaded from a port")
    check(len(design.design.loads[error_next]) == 1, "the write_error next state has other loads")
    first = chain[-1] if chain else register
    nets["error_next"] = error_next
    loads["error_next"] = f"{first.name}/{'A' if chain else 'D'}"
    return nets, loads


# The routing layers of every net's wire, from the DEF's NETS section
def read_wire_layers(path):
    layers = {}
    for words in netlist.def_statements(path, "NETS"):
        if not words or words[0] != "-":
            continue
        found = set()
        for position, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                found.add(words[position + 1])
            elif word.startswith("VIA"):
                found.add(word[:5])
        layers[netlist.unescape(words[1])] = found
    return layers


def top_layer(layers):
    metals = [int(layer[1:]) for layer in layers if layer.startswith("M") and layer[1:].isdigit()]
    vias = [int(layer[4]) for layer in layers if layer.startswith("VIA") and layer[3:5].isdigit()]
    return max(metals + vias + [0])


def read_places(path):
    places = {}
    for words in netlist.def_statements(path, "COMPONENTS"):
        if not words or words[0] != "-":
            continue
        name = netlist.unescape(words[1])
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                places[name] = (words[2], int(words[position + 2]) / 1000, int(words[position + 3]) / 1000)
    return places


# Free spares of a kit: every input still on its tie net and every output open
def free_spares(design, places):
    kits = {}
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_") or "_tie_" in name:
            continue
        cluster, kit = name[len("spare_"):].rsplit("_kit", 1)
        cluster = cluster.rsplit("_", 1)[0]
        instance = design.design.instances.get(name)
        check(instance is not None, f"spare {name} is in the layout but not in the netlist")
        free = all(design.net(instance.pins[pin]).startswith("spare_") for pin in instance.cell.inputs) and \
            all(pin not in instance.pins or not design.design.loads[instance.pins[pin]] for pin in instance.cell.outputs)
        if free:
            kits.setdefault((cluster, int(kit)), []).append((name, master.split("_")[0], x, y))
    return kits


def centre(places, names):
    points = [places[name][1:] for name in names]
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


def main():
    parser = argparse.ArgumentParser(description="Write the spare-cell edit that refuses the reserved combine operations")
    parser.add_argument("--netlist", required=True, help="final netlist of the released top")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the released top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        design = Netlist(args.netlist)
        nets, loads = find_nets(design)
        places = read_places(args.layout)
        layers = read_wire_layers(args.layout)

        # Take the kit nearest to the cells on the edited nets
        cells = set()
        for key, net in nets.items():
            if key.startswith("operation"):
                continue
            for instance, _ in design.design.loads[net]:
                if instance.name in places:
                    cells.add(instance.name)
        target = centre(places, cells)
        print(f"eco: {len(cells)} cells on the edited nets, centred at {target[0]:.1f} {target[1]:.1f} um")
        kits = free_spares(design, places)
        needed = {}
        for kind, _, _ in GATES:
            needed[kind] = needed.get(kind, 0) + 1
        ranked = []
        for (cluster, kit), spares in kits.items():
            kinds = [spare[1] for spare in spares]
            if all(kinds.count(kind) >= count for kind, count in needed.items()):
                x, y = centre(places, [spare[0] for spare in spares])
                ranked.append((math.hypot(x - target[0], y - target[1]), cluster, kit))
        check(ranked, "no spare kit holds the edit's gates")
        distance, cluster, kit = min(ranked)
        print(f"eco: kit {kit} of cluster {cluster}, {distance:.1f} um from the edited cells")
        # Give each gate the free spare of its kind nearest to the edited cells
        spares = sorted(kits[(cluster, kit)], key=lambda spare: math.hypot(spare[2] - target[0], spare[3] - target[1]))
        chosen = {}
        for kind, name, _ in GATES:
            spare = next(spare for spare in spares if spare[1] == kind and spare[0] not in chosen.values())
            chosen[name] = spare[0]
        tie_low = design.net(design.design.instances[chosen["reserved_n"]].pins["A"])
        kit_centre = centre(places, list(chosen.values()))

        # Read each operation register's value from the copy nearest to the
        # kit among those wired no higher than the edit's top layer, so that
        # routing it again leaves the masks above as they are
        for bit in range(3):
            candidates = []
            for net in nets[f"operation{bit}"]:
                driver = design.design.drivers[net][0]
                if top_layer(layers.get(design.net(net), set())) > TOP_LAYER or driver.name not in places:
                    continue
                x, y = places[driver.name][1:]
                candidates.append((math.hypot(x - kit_centre[0], y - kit_centre[1]), design.net(net), net))
            check(candidates, f"no copy of operation[{bit}] is wired on M{TOP_LAYER} or below")
            nets[f"operation{bit}"] = min(candidates)[2]
        for key, net in nets.items():
            top = top_layer(layers.get(design.net(net), set()))
            print(f"eco: {key:13s} {design.net(net)}, wired up to layer {top}")
            check(top <= TOP_LAYER, f"net {design.net(net)} is wired above M{TOP_LAYER}")
    except (EditError, netlist.Unreadable, KeyError, StopIteration) as error:
        print(f"eco: FAIL {error}")
        return 1

    net = {key: design.net(value) for key, value in nets.items()}
    new = {name: f"{PREFIX}_{name}" for _, name, _ in GATES}
    lines = [
        "# Reserved-operation refusal: spare-cell edit",
        "# Generated by scripts/eco_refuse_edits.py from the released top's netlist and DEF; do not edit.",
        f"# Spares of kit {kit} of cluster {cluster}, {distance:.1f} um from the edited cells.",
        "",
    ]
    for kind, name, text in GATES:
        lines.append(f"# {chosen[name]} ({kind}) {name}: {text}")
    lines += [
        "",
        "# Decode a refused write",
        f"eco_spare_input {chosen['reserved_n']} A {net['wdata1']}",
        f"eco_spare_input {chosen['reserved_n']} B {net['wdata2']}",
        f"eco_spare_output {chosen['reserved_n']} Y {new['reserved_n']}",
        f"eco_spare_input {chosen['combine_write_n']} A {net['address_hit']}",
        f"eco_spare_input {chosen['combine_write_n']} B {net['write_enable']}",
        f"eco_spare_output {chosen['combine_write_n']} Y {new['combine_write_n']}",
        f"eco_spare_input {chosen['refused']} A {new['combine_write_n']}",
        f"eco_spare_input {chosen['refused']} B {new['reserved_n']}",
        f"eco_spare_output {chosen['refused']} Y {new['refused']}",
        f"eco_spare_input {chosen['refused_n']} A {new['refused']}",
        f"eco_spare_output {chosen['refused_n']} Y {new['refused_n']}",
    ]
    for bit in range(3):
        gate = f"operation{bit}_data"
        lines += [
            "",
            f"# Keep operation[{bit}] on a refused write",
            f"eco_spare_input {chosen[gate]} A1 {net[f'wdata{bit}']}",
            f"eco_spare_input {chosen[gate]} A2 {new['refused_n']}",
            f"eco_spare_input {chosen[gate]} B1 {net[f'operation{bit}']}",
            f"eco_spare_input {chosen[gate]} B2 {new['refused']}",
            f"eco_spare_output {chosen[gate]} Y {new[gate]}",
            f"eco_move_loads {net[f'wdata{bit}']} {new[gate]} {{{loads[f'wdata{bit}']}}}",
        ]
    lines += [
        "",
        "# Flag a refused write in write_error",
        f"eco_spare_input {chosen['error_keep_n']} A {net['error_next']}",
        f"eco_spare_output {chosen['error_keep_n']} Y {new['error_keep_n']}",
        f"eco_spare_input {chosen['error_next']} A {new['error_keep_n']}",
        f"eco_spare_input {chosen['error_next']} B {new['refused_n']}",
        f"eco_spare_output {chosen['error_next']} Y {new['error_next']}",
        f"eco_move_loads {net['error_next']} {new['error_next']} {{{loads['error_next']}}}",
    ]
    changed = sorted(set(net.values()) | set(new.values()) | {tie_low})
    lines += ["", f"# Nets changed: {len(changed)}"]
    lines += [f"#   {name}" for name in changed]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco: {len(GATES)} spares, {len(changed)} nets changed, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
