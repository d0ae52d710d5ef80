#!/usr/bin/env python3
# Wrapper netlist around a timing model

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a netlist that holds the block's timing model under the block's ports")
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--design", required=True)
    parser.add_argument("--instance", default="u_model")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the port declarations of the block's module, up to its first instance
    with open(args.netlist) as file:
        text = file.read()
    start = re.search(rf"^module {re.escape(args.design)}\b", text, re.M)
    if not start:
        sys.exit(f"wrapper: {args.netlist} has no module {args.design}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        sys.exit(f"wrapper: module {args.design} declares no ports")

    lines = [f"// Wrapper around the timing model of {args.design}, written by flow/views/wrapper.py",
             f"module {args.design}_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {args.design} {args.instance} (", f"    {connections});", "endmodule", ""]
    with open(args.output, "w") as file:
        file.write("\n".join(lines))
    print(f"wrapper: {args.output} with {len(ports)} ports of {args.design}")


if __name__ == "__main__":
    main()
