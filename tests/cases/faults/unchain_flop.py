#!/usr/bin/env python3
"""Scan flop left out of a chain"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import netlist


def move_connection(text, instance, pin, from_net, to_net):
    """Move one '( instance pin )' of the NETS section from one net to another."""
    start = text.index("\nNETS ")
    connection = f"( {instance} {pin} ) "
    source = re.compile(rf"^(\s*- {re.escape(from_net)} .*?){re.escape(connection)}", re.M)
    match = source.search(text, start)
    if not match:
        raise LookupError(f"no {connection.strip()} on net {from_net}")
    text = text[:match.start()] + match.group(1) + text[match.end():]
    target = re.compile(rf"^(\s*- {re.escape(to_net)} )", re.M)
    match = target.search(text, start)
    if not match:
        raise LookupError(f"no net {to_net}")
    return text[:match.end()] + connection + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF to read")
    parser.add_argument("output", help="DEF to write, which may be the same file")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=500)
    arguments = parser.parse_args()

    # Find the flop and the one after it on the chain
    print(f"Unchain: tracing scan_in[{arguments.chain}] in {arguments.layout}")
    design = netlist.read_def(arguments.layout)
    flops, _, _ = netlist.trace_chain(design, f"scan_in[{arguments.chain}]")
    dropped, following = flops[arguments.position], flops[arguments.position + 1]
    scan_net = design.net_names[dropped.pins["SI"]]
    data_net = design.net_names[dropped.pins["D"]]
    following_net = design.net_names[following.pins["SI"]]

    # Map the DEF's escaped names to plain ones
    with open(arguments.layout) as handle:
        text = handle.read()
    raw = {}
    for token in re.findall(r"^\s*- (\S+) ", text, re.M):
        raw.setdefault(netlist.unescape(token), token)

    # Let the next flop take the dropped flop's scan input, and feed the dropped flop its own data
    text = move_connection(text, raw[following.name], "SI", raw[following_net], raw[scan_net])
    text = move_connection(text, raw[dropped.name], "SI", raw[scan_net], raw[data_net])
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"Unchain: {dropped.name} left out of chain {arguments.chain}, its scan input on {data_net}, "
          f"{following.name} now after {flops[arguments.position - 1].name}")

    # Check that the chain still traces without the flop
    design = netlist.read_def(arguments.output)
    traced, _, port = netlist.trace_chain(design, f"scan_in[{arguments.chain}]")
    if dropped.name in {flop.name for flop in traced} or len(traced) != len(flops) - 1:
        print(f"Unchain: the edit failed, chain {arguments.chain} has {len(traced)} flops")
        return 1
    print(f"Unchain: chain {arguments.chain} now has {len(traced)} flops to {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
