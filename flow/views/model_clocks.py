#!/usr/bin/env python3
# Clock pins of a timing model

import argparse
import copy
import csv
import re
import sys
import textwrap
from bisect import bisect_left

SPACE = re.compile(r"(?:\s|\\\n)+")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
NAME = re.compile(r"[A-Za-z_][\w.]*")
ARGUMENTS = re.compile(r'\((?:[^()"]|"[^"]*")*\)', re.S)
VALUE = re.compile(r'(?:[^;"\n]|"[^"]*")*;')
QUOTED = re.compile(r'"([^"]*)"')

TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
TRANSITIONS = {"rise_transition", "fall_transition"}
SLEW_AXES = {"input_net_transition", "related_pin_transition"}

# Insertion that each check or arc takes: the sign, the clock edge and the
# side of the insertion (early or late), where None means early with an
# sdf_cond and late without one
TIMING_TYPES = {
    "setup_rising": (+1, "rise", "early"),
    "recovery_rising": (+1, "rise", "early"),
    "hold_rising": (-1, "rise", "late"),
    "removal_rising": (-1, "rise", "late"),
    "rising_edge": (-1, "rise", None),
    "setup_falling": (+1, "fall", "early"),
    "recovery_falling": (+1, "fall", "early"),
    "hold_falling": (-1, "fall", "late"),
    "removal_falling": (-1, "fall", "late"),
    "falling_edge": (-1, "fall", None),
}


class Group:
    def __init__(self, name, arguments, items):
        self.name = name
        self.arguments = arguments
        self.items = items

    def label(self):
        return self.arguments.strip().strip('"')

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value.strip().strip('"')
        return None

    def set_attribute(self, name, value):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                item.value = value
                return
        raise KeyError(name)


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments


class Comment:
    def __init__(self, text):
        self.text = text


def fail(message):
    sys.exit(f"model_clocks: {message}")


def parse(text, position=0, depth=0):
    items = []
    while True:
        match = SPACE.match(text, position)
        if match:
            position = match.end()
        if position >= len(text):
            if depth:
                fail("the Liberty file ends inside a group")
            return items, position
        if text.startswith("/*", position):
            match = COMMENT.match(text, position)
            items.append(Comment(match.group(0)))
            position = match.end()
            continue
        if text[position] == "}":
            return items, position + 1
        match = NAME.match(text, position)
        if not match:
            fail(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        name = match.group(0)
        position = SPACE.match(text, match.end()).end() if SPACE.match(text, match.end()) else match.end()
        if text[position] == ":":
            match = VALUE.match(text, position + 1)
            items.append(Attribute(name, match.group(0)[:-1].strip()))
            position = match.end()
            continue
        match = ARGUMENTS.match(text, position)
        if not match:
            fail(f"no arguments after {name} at offset {position}")
        arguments = match.group(0)[1:-1]
        position = match.end()
        space = SPACE.match(text, position)
        if space:
            position = space.end()
        if position < len(text) and text[position] == "{":
            body, position = parse(text, position + 1, depth + 1)
            items.append(Group(name, arguments, body))
        else:
            if position < len(text) and text[position] == ";":
                position += 1
            items.append(Complex(name, arguments))


def write(items, out, indent=0):
    pad = "  " * indent
    for item in items:
        if isinstance(item, Comment):
            out.append(pad + item.text)
        elif isinstance(item, Attribute):
            out.append(f"{pad}{item.name} : {item.value};")
        elif isinstance(item, Complex):
            rows = QUOTED.findall(item.arguments)
            if item.name == "values" and len(rows) > 1:
                body = ",\\\n".join(f'{pad}  "{row}"' for row in rows)
                out.append(f"{pad}values(\\\n{body});")
            else:
                out.append(f"{pad}{item.name}({SPACE.sub(' ', item.arguments).strip()});")
        else:
            out.append(f"{pad}{item.name}({item.arguments}) {{")
            write(item.items, out, indent + 1)
            out.append(pad + "}")


def numbers(arguments):
    text = " ".join(QUOTED.findall(arguments)) or arguments
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_constraints(path):
    with open(path) as file:
        lines = file.read().replace("\\\n", " ").splitlines()
    masters, generated, port_clocks = {}, {}, {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            masters[name] = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
        elif words[0] == "create_generated_clock":
            for option in ("-divide_by", "-multiply_by", "-edge_shift", "-invert", "-combinational", "-duty_cycle"):
                if option in words:
                    fail(f"generated clock with {option} is not carried: {line}")
            name = re.search(r"-name (\S+)", line).group(1)
            source = re.search(r"-source \[get_ports \{([^}]+)\}\]", line)
            edges = re.search(r"-edges \{([^}]+)\}", line)
            pins = re.findall(r"\[get_pins \{([^}]+)\}\]", line)
            if not source or not edges or len(pins) != 1:
                fail(f"generated clock needs a source port, edges and one pin: {line}")
            generated[name] = {"source": source.group(1), "edges": edges.group(1).split(), "pin": pins[0]}
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            if not clock:
                continue
            for group in re.findall(r"\[get_ports \{([^}]+)\}\]", line):
                for port in group.split():
                    port_clocks.setdefault(port, set()).add(clock.group(1))
    return masters, generated, port_clocks


def read_insertion(path, generated):
    insertion = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["clock"] not in generated:
                fail(f"{path} measures {row['clock']}, which is no generated clock of the constraints")
            table = insertion.setdefault(row["clock"], {})
            table[float(row["slew"])] = {
                ("rise", "early"): float(row["rise_early"]), ("rise", "late"): float(row["rise_late"]),
                ("fall", "early"): float(row["fall_early"]), ("fall", "late"): float(row["fall_late"])}
    missing = set(generated) - set(insertion)
    if missing:
        fail(f"{path} has no insertion of {', '.join(sorted(missing))}")
    return insertion


def insertion_at(table, slew, key):
    slews = sorted(table)
    if slew <= slews[0]:
        return table[slews[0]][key]
    if slew >= slews[-1]:
        return table[slews[-1]][key]
    index = bisect_left(slews, slew)
    low, high = slews[index - 1], slews[index]
    share = (slew - low) / (high - low)
    return table[low][key] + share * (table[high][key] - table[low][key])


def shift_table(group, templates, table, sign, key):
    template = templates.get(group.label())
    if template is None:
        fail(f"{group.name} uses template {group.label()}, which has no clock slew axis")
    axes = dict(template)
    for item in group.items:
        if isinstance(item, Complex) and item.name.startswith("index_"):
            axes[item.name] = (axes.get(item.name, (None, None))[0], numbers(item.arguments))
    slew_axes = [axis for axis, (variable, _) in axes.items() if variable in SLEW_AXES]
    if len(slew_axes) != 1:
        fail(f"{group.name}({group.label()}) has {len(slew_axes)} clock slew axes, 1 expected")
    slews = axes[slew_axes[0]][1]
    values = [item for item in group.items if isinstance(item, Complex) and item.name == "values"][0]
    rows = [numbers(f'"{row}"') for row in QUOTED.findall(values.arguments)]
    for row_index, row in enumerate(rows):
        for column_index in range(len(row)):
            slew = slews[row_index] if slew_axes[0] == "index_1" else slews[column_index]
            row[column_index] += sign * insertion_at(table, slew, key)
    values.arguments = ", ".join('"' + ",".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in row) + '"'
                                 for row in rows)


def move_timing(timing, clock, templates, table):
    kind = timing.attribute("timing_type")
    if kind not in TIMING_TYPES:
        fail(f"timing type {kind} on a port of generated clock {clock} is not carried")
    sign, edge, side = TIMING_TYPES[kind]
    if side is None:
        side = "early" if timing.attribute("sdf_cond") is not None else "late"
    moved = copy.deepcopy(timing)
    moved.set_attribute("related_pin", f'"{clock}"')
    for group in moved.groups():
        if group.name in TABLES:
            shift_table(group, templates, table, sign, (edge, side))
        elif group.name not in TRANSITIONS:
            fail(f"table {group.name} in a timing group of clock {clock} is not carried")
    return moved


def read_bounds(path):
    bounds = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            bounds[row["port"]] = {"rise_constraint": float(row["rise_required"]),
                                   "fall_constraint": float(row["fall_required"])}
    return bounds


def raise_to_bound(pin, required, templates):
    count = 0
    for timing in pin.groups("timing"):
        if timing.attribute("timing_type") not in ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"):
            continue
        for group in timing.groups():
            if group.name not in required:
                continue
            template = templates.get(group.label(), {})
            starts = [values[0] for _, values in template.values()]
            if not starts or any(start != 0 for start in starts):
                fail(f"{pin.label()}: {group.name}({group.label()}) does not start at the session's slews of 0")
            values = [item for item in group.items if isinstance(item, Complex) and item.name == "values"][0]
            rows = [numbers(f'"{row}"') for row in QUOTED.findall(values.arguments)]
            delta = required[group.name] - rows[0][0]
            values.arguments = ", ".join('"' + ",".join(f"{value + delta:.4f}".rstrip("0").rstrip(".") for value in row) + '"'
                                         for row in rows)
            count += 1
    if not count:
        fail(f"{pin.label()} is bounded but has no setup arc")


def clock_pin(name, clock, table, master):
    slews = sorted(table)
    row = lambda key: '"' + ",".join(f"{table[slew][key]:.4f}" for slew in slews) + '"'
    identity = '"' + ",".join(f"{slew:g}" for slew in slews) + '"'
    arcs = []
    for side in ("late", "early"):
        items = [Attribute("related_pin", f'"{master}"'), Attribute("timing_sense", "positive_unate"),
                 Attribute("timing_type", "combinational")]
        if side == "early":
            items.append(Attribute("sdf_cond", '"1\'b1"'))
        items += [Group("cell_rise", "clock_pin_template", [Complex("values", row(("rise", side)))]),
                  Group("rise_transition", "clock_pin_template", [Complex("values", identity)]),
                  Group("cell_fall", "clock_pin_template", [Complex("values", row(("fall", side)))]),
                  Group("fall_transition", "clock_pin_template", [Complex("values", identity)])]
        arcs.append(Group("timing", "", items))
    definition = Group("generated_clock", name, [
        Attribute("clock_pin", f'"{name}"'), Attribute("master_pin", f'"{master}"'),
        Complex("edges", ", ".join(clock["edges"]))])
    pin = Group("pin", f'"{name}"', [Attribute("direction", "output"), Attribute("capacitance", "0")] + arcs)
    return definition, pin


def main():
    parser = argparse.ArgumentParser(description="Put the generated clocks of a mode on pins of the timing model")
    parser.add_argument("--model", required=True, help="model as the layout tool wrote it")
    parser.add_argument("--constraints", required=True, help="constraints as the session read them (write_sdc)")
    parser.add_argument("--insertion", required=True, help="insertion of each generated clock by clock slew")
    parser.add_argument("--bounds", required=True, help="what each input bounded with no clock latency needs")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    masters, generated, port_clocks = read_constraints(args.constraints)
    with open(args.model) as file:
        text = file.read()
    items, _ = parse(text)
    libraries = [item for item in items if isinstance(item, Group) and item.name == "library"]
    if len(libraries) != 1:
        fail(f"{args.model} holds {len(libraries)} libraries, 1 expected")
    library = libraries[0]
    cells = library.groups("cell")
    if len(cells) != 1:
        fail(f"{args.model} holds {len(cells)} cells, 1 expected")
    cell = cells[0]

    templates = {}
    for template in library.groups("lu_table_template"):
        axes = {}
        for item in template.items:
            if isinstance(item, Attribute) and item.name.startswith("variable_"):
                axes.setdefault("index_" + item.name[-1], [None, None])[0] = item.value
            if isinstance(item, Complex) and item.name.startswith("index_"):
                axes.setdefault(item.name, [None, None])[1] = numbers(item.arguments)
        if any(variable in SLEW_AXES for variable, _ in axes.values()):
            templates[template.label()] = {axis: tuple(value) for axis, value in axes.items()}

    # Raise the setup arcs of inputs bounded with no clock latency to what
    # their paths need, latency left out
    bounds = read_bounds(args.bounds)
    pins = [group for group in cell.groups("pin")] + [pin for bus in cell.groups("bus") for pin in bus.groups("pin")]
    for pin in pins:
        if pin.label() in bounds:
            raise_to_bound(pin, bounds[pin.label()], templates)
    missing = set(bounds) - {pin.label() for pin in pins}
    if missing:
        fail(f"bounded inputs {', '.join(sorted(missing))} are not in the model")

    if generated:
        insertion = read_insertion(args.insertion, generated)
        add_clock_pins(library, cell, pins, templates, generated, insertion, masters, port_clocks)

    # Write the model with a note on what was changed
    out = []
    header = [item for item in items if isinstance(item, Comment)]
    write(header, out)
    notes = []
    if bounds:
        notes.append(f"The setup arcs of {', '.join(sorted(bounds))} count no clock latency, as their bound in the constraints.")
    if generated:
        notes.append("Each generated clock of the mode stands on an output pin of its own name, which has no "
                     "shape in the abstract and stays unconnected. Its arc from the clock port is the insertion "
                     "up to the clock gate, and the ports timed on that clock relate to the pin.")
    if notes:
        notes.append("Written by flow/views/model_clocks.py from the layout tool's model.")
        out.append("/* " + "\n   ".join(textwrap.wrap(" ".join(notes), 90)) + " */")
    write([library], out)
    with open(args.output, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"model_clocks: {args.output}: {len(bounds)} bounded inputs, {len(generated)} generated clocks")


def add_clock_pins(library, cell, pins, templates, generated, insertion, masters, port_clocks):
    # Add the template of the clock pins after the last template
    slews = sorted(next(iter(insertion.values())))
    last = max(index for index, item in enumerate(library.items) if isinstance(item, Group) and item.name == "lu_table_template")
    library.items.insert(last + 1, Group("lu_table_template", "clock_pin_template", [
        Attribute("variable_1", "input_net_transition"),
        Complex("index_1", '"' + ",".join(f"{slew:g}" for slew in slews) + '"')]))

    # Move each port's arcs from the clock port to its generated clock's pin
    names = {pin.label() for pin in pins}
    for name in generated:
        if name in names:
            fail(f"the model has a port named {name} already")
    moved_ports = {name: 0 for name in generated}
    for pin in pins:
        clocks = port_clocks.get(pin.label(), set())
        own = sorted(clock for clock in clocks if clock in generated)
        if not own:
            continue
        sources = {generated[clock]["source"] for clock in own}
        new_items = []
        for item in pin.items:
            if isinstance(item, Group) and item.name == "timing" and item.attribute("related_pin") in sources:
                for clock in own:
                    if item.attribute("related_pin") == generated[clock]["source"]:
                        new_items.append(move_timing(item, clock, templates, insertion[clock]))
                if clocks - set(own):
                    new_items.append(item)
            else:
                new_items.append(item)
        pin.items = new_items
        for clock in own:
            moved_ports[clock] += 1

    # Add the generated clocks and their pins ahead of the ports
    first = min(index for index, item in enumerate(cell.items) if isinstance(item, Group) and item.name in ("pin", "bus"))
    added = []
    for name in sorted(generated):
        source = generated[name]["source"]
        if not any(source in ports for ports in masters.values()):
            fail(f"generated clock {name} has source {source}, which carries no clock")
        added += clock_pin(name, generated[name], insertion[name], source)
    cell.items[first:first] = [item for item in added if item.name == "generated_clock"] + \
                              [item for item in added if item.name == "pin"]
    for name, count in sorted(moved_ports.items()):
        print(f"model_clocks: {name} carries {count} ports")


if __name__ == "__main__":
    main()
