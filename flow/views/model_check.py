#!/usr/bin/env python3
# Port slacks of the timing models against the netlists

import argparse
import csv
import subprocess
import sys
from pathlib import Path

FIGURES = [("input_setup_ps", "input setup"), ("input_hold_ps", "input hold"),
           ("output_setup_ps", "output setup"), ("output_hold_ps", "output hold")]


def read_figures(path):
    if not path.is_file():
        return None
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    return rows[0] if len(rows) == 1 else None


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def build_name():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    if not commit:
        return "no commit found"
    return f"commit {commit}" + (" with uncommitted changes" if changed.strip() else "")


def main():
    parser = argparse.ArgumentParser(description="Compare the worst port slacks of each model with its netlist's")
    parser.add_argument("--dir", required=True, help="folder of the port slack files")
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="ps by which a model may be more optimistic")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = [
        "Model check: worst port slacks of each timing model against its final netlist",
        f"Build: {build_name()}",
        "Each figure is the worst slack in ps over the block's data inputs or outputs, with the view's",
        "constraints of the mode and corner, whose budgets count from the mean clock arrival at the",
        "registers in both sessions. A model fails where it is more optimistic than its netlist by more",
        f"than {args.limit:.1f} ps, and where a figure is missing.",
        "",
        f"{'level':<11}{'mode':<9}{'corner':<8}"
        + "".join(f"{label + ' model/netlist':>28}" for _, label in FIGURES) + f"{'most optimistic':>17}",
    ]
    failures = []
    count = 0
    for level in args.levels.split():
        for mode in args.modes.split():
            for corner in args.corners.split():
                sessions = {source: read_figures(Path(args.dir) / f"{level}_{mode}_{corner}_{source}.tsv")
                            for source in ("model", "netlist")}
                cells = []
                worst = None
                for key, label in FIGURES:
                    model = number(sessions["model"][key]) if sessions["model"] else None
                    netlist = number(sessions["netlist"][key]) if sessions["netlist"] else None
                    if model is None or netlist is None:
                        failures.append(f"{level} {mode} {corner} {label}: missing figure "
                                        f"(model {model}, netlist {netlist})")
                        cells.append(f"{'missing':>28}")
                        continue
                    count += 1
                    optimism = model - netlist
                    worst = optimism if worst is None else max(worst, optimism)
                    cells.append(f"{model:>19.1f} /{netlist:>7.1f}")
                    if optimism > args.limit:
                        failures.append(f"{level} {mode} {corner} {label}: model {model:.1f} ps against "
                                        f"netlist {netlist:.1f} ps, {optimism:.1f} ps more optimistic")
                spread = f"{worst:>+17.1f}" if worst is not None else f"{'missing':>17}"
                lines.append(f"{level:<11}{mode:<9}{corner:<8}" + "".join(cells) + spread)

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = f"FAIL: {len(failures)} of the figures fail" if failures else f"PASS: {count} figures compared"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    Path(args.output).write_text(text)
    print(text, end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
