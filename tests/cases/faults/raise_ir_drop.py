#!/usr/bin/env python3
"""Sign-off report with a raised static drop"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json to read")
    parser.add_argument("output", help="report.json to write, which may be the same file")
    parser.add_argument("--drop", type=float, required=True, help="static drop to write, percent of the supply")
    parser.add_argument("--where", choices=("both", "figures", "check"), default="both",
                        help="the run's figures, the ir check's figures, or both")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    figures = report["figures"]
    check = report["checks"]["ir"]["figures"]
    before = figures["ir_drop_pct"]
    volts = figures["ir_drop_mv"] / before / 10.0

    # Write the drop in percent and in millivolts
    millivolts = arguments.drop * volts * 10.0
    if arguments.where in ("both", "figures"):
        figures["ir_drop_pct"] = arguments.drop
        figures["ir_drop_mv"] = millivolts
    if arguments.where in ("both", "check"):
        check["ir_drop_pct"]["value"] = arguments.drop
        check["ir_drop_mv"]["value"] = millivolts

    with open(arguments.output, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"Drop: {arguments.report} raised from {before:.3f}% to {arguments.drop:.3f}% "
          f"({millivolts:.2f} mV) in {arguments.where}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
