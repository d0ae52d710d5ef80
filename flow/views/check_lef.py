#!/usr/bin/env python3
# Pins of a level's abstract

import argparse
import re
import sys
from collections import Counter


def port_bits(netlist, design):
    with open(netlist) as file:
        text = file.read()
    start = re.search(rf"^module {re.escape(design)}\b", text, re.M)
    if not start:
        sys.exit(f"check_lef: {netlist} has no module {design}")
    body = text[start.start():text.index("endmodule", start.start())]
    bits = set()
    for _, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if high:
            bits.update(f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            bits.add(name)
    return bits


def main():
    parser = argparse.ArgumentParser(description="Check the signal and supply pins of an abstract against its netlist")
    parser.add_argument("lef")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--signal-layers", required=True, help="layers that signal pins may use, comma-separated")
    args = parser.parse_args()

    with open(args.lef) as file:
        text = file.read()
    macro = re.search(rf"^MACRO {re.escape(args.design)}\n(.*?)^END {re.escape(args.design)}", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_lef: {args.lef} has no macro {args.design}")
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.M | re.S)
    failures = []
    signal_layers = Counter()
    supplies = {}
    for name, body in pins:
        use = re.search(r"USE (\w+)", body)
        layers = set(re.findall(r"LAYER (\w+)", body))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = layers
            if layers != {args.supply_layer}:
                failures.append(f"supply pin {name} on {sorted(layers)}, {args.supply_layer} expected")
        else:
            signal_layers.update(layers)
            if not layers or not layers <= set(args.signal_layers.split(",")):
                failures.append(f"signal pin {name} on {sorted(layers)}")

    expected = port_bits(args.netlist, args.design)
    signals = {name for name, _ in pins if name not in supplies}
    for name in sorted(expected - signals)[:5]:
        failures.append(f"port {name} has no pin")
    for name in sorted(signals - expected)[:5]:
        failures.append(f"pin {name} is no port of the netlist")
    if sorted(supplies) != ["VDD", "VSS"]:
        failures.append(f"supply pins {sorted(supplies)}, VDD and VSS expected")

    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(signal_layers.items()))
    print(f"check_lef: {args.lef}: {len(signals)} signal pins ({layers}), supply pins "
          f"{', '.join(sorted(supplies))} on {args.supply_layer}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(f"check_lef: {len(failures)} faults in {args.lef}")


if __name__ == "__main__":
    main()
