#!/usr/bin/env python3
# Self-contained SDC copy

import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
GATE_PROC = re.compile(r"^proc clock_gate_output\b", re.M)
HELPER = re.compile(r"^source\s+/opt/signoff/")
PORT_DELAY_WORDS = re.compile(r"\b(set_input_delay|set_output_delay|at_mean_arrival)\b|/opt/signoff")
SETTING = re.compile(r"^set\s+([A-Za-z_]\w*)(\([^)\s]*\))?\s")
FLAG_ORDER = ["-rise", "-fall", "-max", "-min", "-add_delay", "-clock_fall", "-level_sensitive",
              "-network_latency_included", "-source_latency_included"]

# Return the model's pin of a generated clock in place of the gate's output.
# Each gate is found among the clocks' sources in the way that the project's
# clock_gate_output finds it among the ICG cells.
MODEL_GATE_PROC = """
# Clock gates of the timing model, which carries each generated clock on an
# output pin of the clock's name
proc clock_gate_output {{gate}} {{
  set found {{}}
  foreach {{source clock}} {{{sources}}} {{
    if {{[regexp "(^|\\[./\\])${{gate}}(\\[./\\]|$)" $source]}} {{
      lappend found $clock
    }}
  }}
  set models [get_cells -hierarchical -filter "ref_name == {model}" *]
  if {{[llength $found] != 1 || [llength $models] != 1}} {{
    error "clock gate $gate: [llength $found] clocks and [llength $models] models of {model} match, 1 of each expected"
  }}
  return [get_pins [get_full_name [lindex $models 0]]/[lindex $found 0]]
}}
"""


def inline(path, root, drop_drivers, seen, gate_proc=""):
    if path in seen:
        sys.exit(f"sdc_copy: {path} sources itself")
    seen = seen | {path}
    lines = [f"# from {path.relative_to(root)}\n"]
    for line in path.read_text().splitlines(keepends=True):
        match = SOURCE.match(line)
        if match and not Path(match.group(1)).is_absolute():
            sourced = root / match.group(1)
            if not sourced.is_file():
                sys.exit(f"sdc_copy: {path} sources {match.group(1)}, which does not exist")
            lines += inline(sourced, root, drop_drivers, seen, gate_proc)
            if gate_proc and GATE_PROC.search(sourced.read_text()):
                lines.append(gate_proc)
            continue
        if drop_drivers and re.match(r"^\s*set_driving_cell\b", line):
            lines.append("# set_driving_cell left out for the timing views\n")
            continue
        lines.append(line)
    return lines


# Whole Tcl commands, as info complete tells
def complete(text):
    brace = bracket = 0
    quoted = False
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if brace:
            brace += {"{": 1, "}": -1}.get(char, 0)
        elif char == "{":
            brace = 1
        elif char == '"':
            quoted = not quoted
        elif char == "[":
            bracket += 1
        elif char == "]":
            bracket -= 1
        index += 1
    return brace == 0 and bracket <= 0 and not quoted


# Blank lines, comments and whole commands, split as the arrivals session splits them
def split_items(text):
    items = []
    pending = []
    for line in text.split("\n"):
        pending.append(line)
        joined = "\n".join(pending)
        trailing = len(line) - len(line.rstrip("\\"))
        if trailing % 2 or not complete(joined + "\n"):
            continue
        stripped = joined.strip()
        kind = "blank" if not stripped else "comment" if stripped.startswith("#") else "command"
        items.append({"kind": kind, "text": stripped, "lines": pending})
        pending = []
    if "".join(pending).strip():
        sys.exit("sdc_copy: the constraints end inside a command")
    return items


def tcl_list(text):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def unescape(text):
    return re.sub(r"\\(\\|n|t)", lambda match: {"\\": "\\", "n": "\n", "t": "\t"}[match.group(1)], text)


def read_arrivals(path):
    clocks, delays, ports = {}, {}, {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                _, clock, generated, mean, reference, early, late = fields
                if clock in clocks and abs(clocks[clock]["mean"] - float(mean)) > 1e-3:
                    sys.exit(f"sdc_copy: {path} gives {clock} two mean arrivals")
                clocks[clock] = {"generated": generated == "1", "mean": float(mean), "reference": reference,
                                 "early": float(early), "late": float(late)}
            elif fields[0] == "delay":
                _, occurrence, key, name, clock, flags, value, reference, names = fields
                delays.setdefault((unescape(key), int(occurrence)), []).append(
                    {"name": name, "clock": clock, "flags": tcl_list(flags), "value": float(value),
                     "reference": reference, "ports": tcl_list(names)})
            elif fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif not fields[0].startswith("#"):
                sys.exit(f"sdc_copy: {path}: unexpected line {line.strip()!r}")
    if not delays:
        sys.exit(f"sdc_copy: {path} records no port delay")
    return clocks, delays, ports


# Whole buses as bus[*], the rest bit by bit
def port_patterns(names, ports):
    buses = {}
    for name in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    chosen = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        chosen.setdefault(base, set()).add(bit)
    patterns = []
    for base, bits in chosen.items():
        if None in bits:
            patterns.append(base)
        elif bits == buses[base]:
            patterns.append(f"{base}[*]")
        else:
            patterns += [f"{base}[{bit}]" for bit in sorted(bits)]
    return patterns


# Port delays of one command with the clock's arrival at the register nearest
# the mean in their values, one line for the calls that differ in their ports
# alone. As the project's constraints take that register with on-chip
# variation, a -max input delay and a -min output delay count from its late
# arrival, a -min input delay and a -max output delay from its early one.
def delay_lines(calls, clocks, ports):
    merged = {}
    for call in calls:
        if not call["reference"]:
            sys.exit(f"sdc_copy: a {call['name']} on {call['clock']} has no reference pin, "
                     "so its clock reaches no register")
        clock = clocks[call["clock"]]
        sign = 1 if call["name"] == "set_input_delay" else -1
        flags = list(call["flags"])
        if clock["generated"] and "-source_latency_included" not in flags:
            flags.append("-source_latency_included")
        flags.sort(key=FLAG_ORDER.index)
        if ("-max" in flags) == ("-min" in flags):
            sys.exit(f"sdc_copy: a {call['name']} on {call['clock']} is not one of -max and -min")
        late = ("-max" in flags) == (sign > 0)
        value = f"{call['value'] + sign * clock['late' if late else 'early']:.1f}"
        key = (call["name"], call["clock"], " ".join(flags), value)
        merged.setdefault(key, []).extend(call["ports"])
    lines = []
    for (name, clock, flags, value), names in merged.items():
        line = f"{name} -clock {clock} {flags} {value} [get_ports {{"
        first = True
        for pattern in port_patterns(names, ports):
            if not first and len(line) + len(pattern) > 96:
                lines.append(line + " \\")
                line = "    "
                first = True
            line += ("" if first else " ") + pattern
            first = False
        lines.append(line + "}]")
    return lines


def arrival_note(clocks, corner):
    listed = "; ".join(f"{clock} mean {value['mean']:.1f}, {value['reference']} early {value['early']:.1f} "
                       f"and late {value['late']:.1f}" for clock, value in clocks.items())
    note = (f"At {corner} the final layout gives these clock arrivals, in ps from the clock edge at "
            f"clk: the mean over the registers, and the register nearest it: {listed}. Each input "
            "delay below is its budget plus that register's arrival, late for -max and early for "
            "-min, and each output delay its budget less the arrival, early for -max and late for "
            "-min, as the sign-off's on-chip variation takes them.")
    if any(clock["generated"] for clock in clocks.values()):
        note += (" The arrivals of the clocks generated inside the block hold the insertion up to "
                 "their gates, so their delays carry -source_latency_included.")
    return ["# " + line for line in textwrap.wrap(note, 78)]


# Port budgets that count from at_mean_arrival, as numbers
def numeric(text, arrivals, corner):
    clocks, delays, ports = read_arrivals(arrivals)
    items = split_items(text)
    seen = Counter()
    used = set()
    noted = False
    for item in items:
        if item["kind"] != "command":
            continue
        seen[item["text"]] += 1
        key = (item["text"], seen[item["text"]])
        if key in delays:
            item["lines"] = delay_lines(delays[key], clocks, ports)
            used.add(key)
        elif HELPER.match(item["text"]):
            item["lines"] = [] if noted else arrival_note(clocks, corner)
            noted = True
        elif PORT_DELAY_WORDS.search(item["text"]):
            if not (item["text"].startswith("proc ") or "at_mean_arrival" in item["text"]):
                sys.exit(f"sdc_copy: no port delay was recorded for: {item['text'].splitlines()[0]}")
            item["drop"] = True
    missing = set(delays) - used
    if missing:
        sys.exit(f"sdc_copy: {len(missing)} recorded commands are not in the constraints, "
                 f"the first: {sorted(missing)[0][0].splitlines()[0]}")
    if not noted:
        sys.exit("sdc_copy: the constraints do not source the sign-off's sdc.tcl")

    # Drop settings that no kept command reads
    while True:
        kept = "\n".join("\n".join(item["lines"]) for item in items
                         if item["kind"] == "command" and not item.get("drop"))
        unused = []
        for item in items:
            match = SETTING.match(item["text"]) if item["kind"] == "command" and not item.get("drop") else None
            if match and not re.search(rf"\$(::)?\{{?{match.group(1)}\b|::{match.group(1)}\b", kept):
                unused.append(item)
        if not unused:
            break
        for item in unused:
            item["drop"] = True

    # Drop comments over dropped commands, and double blank lines
    segments = []
    for item in items:
        if item["kind"] == "blank" or not segments or (item["kind"] == "comment" and segments[-1][-1]["kind"] != "comment"):
            segments.append([])
        segments[-1].append(item)
    out = []
    for segment in segments:
        commands = [item for item in segment if item["kind"] == "command"]
        if commands and all(item.get("drop") for item in commands):
            continue
        for item in segment:
            if item["kind"] == "blank" and out and out[-1] == "":
                continue
            if not item.get("drop"):
                out += item["lines"]
    return "\n".join(out).strip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write an SDC with its project files inlined")
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--no-drivers", action="store_true", help="leave out set_driving_cell")
    parser.add_argument("--model-clocks", metavar="SDC",
                        help="constraints as written by the timer; the gates' outputs become the model's clock pins")
    parser.add_argument("--model", default="", help="cell name of the timing model")
    parser.add_argument("--arrivals", help="port delays and clock arrivals of one corner, as the arrivals session wrote them")
    parser.add_argument("--corner", help="corner of the arrivals")
    args = parser.parse_args()
    if bool(args.arrivals) != bool(args.corner):
        sys.exit("sdc_copy: --arrivals and --corner go together")

    gate_proc = ""
    if args.model_clocks:
        text = Path(args.model_clocks).read_text().replace("\\\n", " ")
        sources = []
        for line in text.splitlines():
            if line.startswith("create_generated_clock"):
                name = re.search(r"-name (\S+)", line).group(1)
                pin = re.findall(r"\[get_pins \{([^}]+)\}\]", line)
                if len(pin) != 1:
                    sys.exit(f"sdc_copy: generated clock {name} has {len(pin)} pins, 1 expected")
                sources += [pin[0], name]
        if not sources:
            sys.exit(f"sdc_copy: {args.model_clocks} defines no generated clock")
        if not args.model:
            sys.exit("sdc_copy: --model-clocks needs --model")
        gate_proc = MODEL_GATE_PROC.format(sources=" ".join(sources), model=args.model)

    root = Path.cwd()
    sdc = (root / args.sdc).resolve()
    lines = inline(sdc, root.resolve(), args.no_drivers, frozenset(), gate_proc)
    if gate_proc and gate_proc not in lines:
        sys.exit(f"sdc_copy: {args.sdc} sources no file that defines clock_gate_output")
    if args.no_drivers and not any("set_driving_cell left out" in line for line in lines):
        sys.exit(f"sdc_copy: {args.sdc} sets no driving cell to leave out")

    note = "without port drivers, " if args.no_drivers else ""
    note += "for the timing model, " if gate_proc else ""
    note += f"at {args.corner} with the port delays of the final layout, " if args.arrivals else ""
    header = f"# {args.sdc}, {note}written by flow/views/sdc_copy.py\n"
    text = "".join(lines)
    if args.arrivals:
        text = numeric(text, args.arrivals, args.corner)
    Path(args.output).write_text(header + text)
    print(f"sdc_copy: {args.output} from {args.sdc}")


if __name__ == "__main__":
    main()
