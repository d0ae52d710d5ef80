#!/usr/bin/env python3
"""Netlist register whose output reaches none of its loads"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist to read")
    parser.add_argument("output", help="netlist to write, which may be the same file")
    parser.add_argument("--register", default="u_axi_regs.operation[0]$_DFFE_PP_")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the register and its output net
    match = re.search(r"^[ \t]*\w+\s+" + re.escape("\\" + arguments.register) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        print(f"Cut: no register {arguments.register} in {arguments.netlist}")
        return 1
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if "QN" not in pins:
        print(f"Cut: {arguments.register} has no QN")
        return 1

    # Give the register a new output net of its own
    body = match.group(1).replace(f".QN({pins['QN']})", ".QN(fault_cut_output)")
    text = text[:match.start(1)] + body + text[match.end(1):]
    text = re.sub(r"^(\s*)(wire\s)", r"\1wire fault_cut_output;\n\1\2", text, count=1, flags=re.M)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"Cut: {arguments.register} drives fault_cut_output in place of {pins['QN'].strip()}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
