#!/usr/bin/env python3
# Manifest of the hand-off views

import argparse
import csv
import mmap
import re
import sys
from pathlib import Path

# The views must stand alone, so none may name the sign-off's own files
FORBIDDEN = b"/opt/signoff"
REPORTS = {"model_check.txt", "sdc_check.txt"}

KINDS = [
    (r"(?P<level>\w+)/gds/(?P=level)\.gds", "layout"),
    (r"(?P<level>\w+)/lef/(?P=level)\.lef", "abstract"),
    (r"(?P<level>\w+)/lib/(?P=level)_(?P<mode>[a-z]+)_(?P<corner>[A-Z]+)\.lib", "timing model"),
    (r"(?P<level>\w+)/netlist/(?P=level)\.v", "netlist"),
    (r"(?P<level>\w+)/spef/(?P=level)_(?P<corner>[A-Z]+)\.spef", "parasitics"),
    (r"(?P<level>\w+)/sdc/(?P=level)_(?P<mode>[a-z]+)_model_(?P<corner>[A-Z]+)\.sdc", "constraints for the model"),
    (r"(?P<level>\w+)/sdc/(?P=level)_(?P<mode>[a-z]+)_(?P<corner>[A-Z]+)\.sdc", "constraints"),
    (r"(?P<level>\w+)/(?P=level)_tbuf_pins\.(csv|txt)", "tile-buffer pin order"),
    (r"(?P<level>\w+)/(?P=level)_spares\.csv", "spare cells"),
]


def classify(path):
    for pattern, kind in KINDS:
        match = re.fullmatch(pattern, path)
        if match:
            fields = match.groupdict()
            return [path, fields["level"], kind, fields.get("mode") or "all", fields.get("corner") or "all"]
    return None


def names_forbidden(path):
    if path.stat().st_size == 0:
        return False
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(FORBIDDEN) >= 0


def main():
    parser = argparse.ArgumentParser(description="List every hand-off view with its level, kind, mode and corner")
    parser.add_argument("--root", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("files", nargs="+", help="every file that the views must hold")
    args = parser.parse_args()

    root = Path(args.root)
    expected = {str(Path(name).relative_to(root)) for name in args.files}
    present = {str(path.relative_to(root)) for path in root.rglob("*") if path.is_file()}
    present -= {Path(args.output).name} | REPORTS

    failures = []
    for name in sorted(expected):
        if name not in present:
            failures.append(f"missing {name}")
        elif (root / name).stat().st_size == 0:
            failures.append(f"empty {name}")
        elif names_forbidden(root / name):
            failures.append(f"{name} names {FORBIDDEN.decode()}")
    for name in sorted(present - expected):
        failures.append(f"not a view of this build: {name}")
    rows = []
    for name in sorted(expected & present):
        row = classify(name)
        if row is None:
            failures.append(f"no kind for {name}")
            continue
        rows.append(row + [(root / name).stat().st_size])
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"manifest: {len(failures)} faults under {root}")

    with open(args.output, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "level", "kind", "mode", "corner", "bytes"])
        writer.writerows(rows)
    for level in sorted({row[1] for row in rows}):
        count = sum(1 for row in rows if row[1] == level)
        print(f"manifest: {level}: {count} files")
    print(f"manifest: {len(rows)} files listed in {args.output}, none names {FORBIDDEN.decode()}")


if __name__ == "__main__":
    main()
