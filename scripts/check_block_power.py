#!/usr/bin/env python3
"""Hardened block power in the top's shift run"""

import argparse
import json
import sys
import tomllib


def fail(message):
    print(f"FAIL block power: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Hold the tile power that the top's shift run counts to the tile's own shift run")
    parser.add_argument("--config", required=True, help="the top's shift configuration")
    parser.add_argument("--report", required=True, help="report.json of the tile's shift run")
    parser.add_argument("--block", default="vrs_tile")
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    # Read the figure that the top's configuration gives each tile
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {args.config}: {error}")
    stated = config.get("power", {}).get("macro_mw", {}).get(args.block)
    if not isinstance(stated, (int, float)):
        fail(f"{args.config} gives no power.macro_mw.{args.block}")

    # Read the tile's own shift figure
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"can't read {args.report}: {error}")
    measured = report.get("figures", {}).get("power_mw")
    if not isinstance(measured, (int, float)) or measured <= 0:
        fail(f"{args.report} has no power_mw figure")

    # Compare them
    gap = abs(stated - measured) / measured
    detail = f"{args.block} counted at {stated:.3f} mW, its shift run measured {measured:.3f} mW ({100 * gap:.2f}% apart)"
    if gap > args.tolerance:
        fail(detail)
    print(f"PASS block power: {detail}")


if __name__ == "__main__":
    main()
