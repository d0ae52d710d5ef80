#!/usr/bin/env python3
# Self-contained SDC copy

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
GATE_PROC = re.compile(r"^proc clock_gate_output\b", re.M)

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


def main():
    parser = argparse.ArgumentParser(description="Write an SDC with its project files inlined")
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--no-drivers", action="store_true", help="leave out set_driving_cell")
    parser.add_argument("--model-clocks", metavar="SDC",
                        help="constraints as written by the timer; the gates' outputs become the model's clock pins")
    parser.add_argument("--model", default="", help="cell name of the timing model")
    args = parser.parse_args()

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
    header = [f"# {args.sdc}, {note}written by flow/views/sdc_copy.py\n"]
    Path(args.output).write_text("".join(header + lines))
    print(f"sdc_copy: {args.output} from {args.sdc}")


if __name__ == "__main__":
    main()
