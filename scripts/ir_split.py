#!/usr/bin/env python3
"""Static drop of both levels against their shares"""

import argparse
import json
import os
import sys

TILE_LIMIT = 0.6
TOP_LIMIT = 1.8
TOTAL_LIMIT = 2.4
FIGURE = "ir_drop_pct"


def drop(path):
    """Worst static drop in percent from a sign-off report, and where it was found."""
    if not os.path.exists(path):
        raise LookupError(f"no report {path}")
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for key, value in report.get("figures", {}).items():
        if key.startswith(FIGURE):
            found[f"figures.{key}"] = value
    ir = report.get("checks", {}).get("ir", {})
    for key, value in ir.get("figures", {}).items():
        if key.startswith(FIGURE):
            found[f"ir.{key}"] = value.get("value") if isinstance(value, dict) else value
    numbers = {key: value for key, value in found.items() if isinstance(value, (int, float))}
    if not numbers:
        status = ir.get("status", "not run")
        raise LookupError(f"{path} has no {FIGURE} figure (ir check: {status})")
    worst = max(numbers, key=numbers.get)
    return float(numbers[worst]), worst, ir.get("status", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--modes", default="func:vrs_tile:huchen_vrs,shift:vrs_tile_shift:huchen_vrs_shift",
                        help="MODE:TILE_RUN:TOP_RUN, comma separated")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.modes.split(","):
        mode, tile_run, top_run = entry.split(":")
        print(f"IR drop, {mode} mode")
        rows = []
        try:
            tile, tile_key, tile_status = drop(os.path.join(arguments.reports, tile_run, "report.json"))
            top, top_key, top_status = drop(os.path.join(arguments.reports, top_run, "report.json"))
        except (LookupError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL ir:{mode}: {error}")
            failures += 1
            continue
        rows.append(("tile", tile_run, tile, TILE_LIMIT, tile_key))
        rows.append(("top", top_run, top, TOP_LIMIT, top_key))
        rows.append(("sum", "", tile + top, TOTAL_LIMIT, ""))
        print(f"  {'Level':<6} {'Run':<18} {'Drop %':>7} {'Limit %':>8}  Verdict  Figure")
        for level, run, value, limit, key in rows:
            ok = value < limit if level == "sum" else value <= limit
            print(f"  {level:<6} {run:<18} {value:7.3f} {limit:8.1f}  {'PASS' if ok else 'FAIL':<7}  {key}")
            if not ok:
                failures += 1
        if "pass" not in (tile_status, top_status) or tile_status != top_status:
            print(f"  note: the sign-off ir checks read {tile_status or 'no status'} (tile) and {top_status or 'no status'} (top)")

    if failures:
        print(f"IR split check: {failures} failed")
        return 1
    print("IR split check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
