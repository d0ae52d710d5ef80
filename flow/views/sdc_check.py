#!/usr/bin/env python3
# Port slacks of the view constraints against the project's own

import argparse
import csv
import re
import sys
from pathlib import Path

FIGURES = [("setup_ps", "setup"), ("hold_ps", "hold")]


def read_ports(path):
    if not path.is_file():
        return None
    with open(path) as file:
        return {row["port"]: row for row in csv.DictReader(file, delimiter="\t")}


def tcl_list(text):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text)]


# Mean and reference arrivals of each clock, and the clocks of each port
def read_reference(path):
    if not path.is_file():
        return None, None
    clocks, port_clocks = {}, {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock":
                _, clock, _, mean, reference, early, late = fields
                if clock in clocks:
                    sys.exit(f"sdc_check: {path} gives {clock} two reference pins")
                clocks[clock] = {"mean": float(mean), "reference": reference,
                                 "early": float(early), "late": float(late)}
            elif fields[0] == "delay":
                _, _, _, name, clock, _, _, reference, names = fields
                if not reference:
                    sys.exit(f"sdc_check: {path}: a {name} on {clock} has no reference pin")
                for port in tcl_list(names):
                    port_clocks.setdefault(port, set()).add(clock)
    return clocks, port_clocks


def number(value):
    return None if value in (None, "none") else float(value)


def compare(directory, level, mode, corner, limit, failures):
    stem = Path(directory) / f"{level}_{mode}_{corner}"
    views = read_ports(Path(f"{stem}_netlist.ports.tsv"))
    own = read_ports(Path(f"{stem}_constraints.ports.tsv"))
    clocks, port_clocks = read_reference(Path(f"{stem}_constraints.reference.tsv"))
    label = f"{level} {mode} {corner}"
    if views is None or own is None or clocks is None:
        failures.append(f"{label}: missing port slacks or reference arrivals")
        return f"{level:<11}{mode:<9}{corner:<8}{'missing':>10}"
    if set(views) != set(own):
        failures.append(f"{label}: the sessions time different ports")
        return f"{level:<11}{mode:<9}{corner:<8}{'missing':>10}"
    unknown = {clock for names in port_clocks.values() for clock in names} - set(clocks)
    if not clocks or unknown:
        failures.append(f"{label}: no reference arrivals for clocks {sorted(unknown) or 'at all'}")
        return f"{level:<11}{mode:<9}{corner:<8}{'missing':>10}"

    count = 0
    worst = 0.0
    for port in sorted(views):
        for key, side in FIGURES:
            view, mine = number(views[port][key]), number(own[port][key])
            if view is None and mine is None:
                continue
            if view is None or mine is None:
                failures.append(f"{label} {port} {side}: timed in one session only (view {view}, own {mine})")
                continue
            count += 1
            worst = max(worst, abs(view - mine))
            if abs(view - mine) > limit:
                failures.append(f"{label} {port} {side}: view {view:.1f} ps, own {mine:.1f} ps, "
                                f"{view - mine:+.1f} ps apart")
    arrivals = ", ".join(f"{name} {clock['mean']:.1f} ({clock['early']:.1f} to {clock['late']:.1f})"
                         for name, clock in sorted(clocks.items()))
    return f"{level:<11}{mode:<9}{corner:<8}{count:>10}{worst:>12.2f}   {arrivals}"


def main():
    parser = argparse.ArgumentParser(description="Compare each port's slacks under the view constraints and the project's")
    parser.add_argument("--dir", required=True, help="folder of the port slack files")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, default=0.5, help="ps by which a port's slacks may differ")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = [
        "Constraints check: port slacks of the view constraints against the project's own",
        "Each level, mode and corner is timed twice on its final netlist and parasitics, with the view's",
        "numeric constraints and with constraints/<level>_<mode>.sdc. Both count each budget from the",
        "register nearest the mean clock arrival, from its late arrival where the outside launches or",
        "holds and its early arrival where it captures. Both sessions give no reconvergence credit, which",
        "the project's constraints would take on the clock path that the reference register shares with",
        "a port register, so the numeric constraints are pessimistic by that credit. A port fails where",
        f"its setup or hold slack differs by more than {args.limit:.1f} ps.",
        "",
        f"{'level':<11}{'mode':<9}{'corner':<8}{'figures':>10}{'worst (ps)':>12}   "
        "mean clock arrival (reference register early to late), ps",
    ]
    failures = []
    for level in args.levels.split():
        for mode in args.modes.split():
            for corner in args.corners.split():
                lines.append(compare(args.dir, level, mode, corner, args.limit, failures))

    lines.append("")
    for failure in failures[:20]:
        lines.append(f"FAIL {failure}")
    if len(failures) > 20:
        lines.append(f"... and {len(failures) - 20} more")
    lines.append(f"FAIL: {len(failures)} fault{'' if len(failures) == 1 else 's'}" if failures else "PASS: every port agrees")
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
