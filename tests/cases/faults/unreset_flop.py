#!/usr/bin/env python3
"""Netlist flop that holds its start value through reset"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="netlist to write, which may be the same file")
    parser.add_argument("--flop", default="u_axi_regs.s_axi_bvalid$_DFFE_PP_")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the flop and its pins
    match = re.search(r"^([ \t]*)(\w+)\s+" + re.escape("\\" + arguments.flop) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        print(f"Unreset: no flop {arguments.flop} in {arguments.netlist}")
        return 1
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if "QN" not in pins or "D" not in pins:
        print(f"Unreset: {arguments.flop} ({match.group(2)}) has no D and QN")
        return 1

    # Feed the flop its own value through an inverter, in place of its reset and enable logic
    inverter = (f"{match.group(1)}wire fault_hold_q;\n"
                f"{match.group(1)}INVx1_ASAP7_75t_R fault_hold (.A({pins['QN'].strip()}), .Y(fault_hold_q));\n")
    flop = match.group(0).replace(f".D({pins['D']})", ".D(fault_hold_q)")
    text = text[:match.start()] + inverter + flop + text[match.end():]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"Unreset: {arguments.flop} now holds its start value, D was {pins['D'].strip()}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
