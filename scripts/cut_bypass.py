#!/usr/bin/env python3
"""Writes a copy of a netlist in which one SRAM wrapper's bypass register no
longer reaches the read data: every load of its outputs other than the next
scan input is moved to a new undriven wire. The chains stay whole."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REPEATER = re.compile(r"^(BUF|HB|INV)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--wrapper", required=True, help="instance path, such as u_merger.u_buffer")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")

    # Cells and their pins, with the line of each connection
    cell_of = {}
    loads = {}
    driven = {}
    instance = None
    for number, line in enumerate(lines):
        start = INSTANCE.match(line)
        if start:
            instance = start.group(2)
            cell_of[instance] = start.group(1)
        if instance is None:
            continue
        for pin, net in CONNECTION.findall(line):
            net = net.strip()
            if pin in OUTPUT_PINS:
                driven.setdefault(instance, []).append(net)
            else:
                loads.setdefault(net, []).append((instance, pin, number))

    # Output nets of the wrapper's bypass flops
    prefix = "\\" + args.wrapper + ".bypass["
    outputs = {net for name, nets in driven.items() if name.startswith(prefix) for net in nets}
    if not outputs:
        sys.exit(f"no bypass flop of {args.wrapper} in {args.netlist}")

    # A buffer or inverter on the way to the next scan input is followed, so
    # that the chain stays whole and only the read data loses its source
    def reaches_scan_input(net, depth=0):
        for name, pin, _ in loads.get(net, []):
            if pin == "SI":
                return True
            if depth < 8 and REPEATER.match(cell_of[name]) and any(
                    reaches_scan_input(out, depth + 1) for out in driven.get(name, [])):
                return True
        return False

    cuts = []

    def cut(net, depth=0):
        for name, pin, number in loads.get(net, []):
            if pin == "SI":
                continue
            if REPEATER.match(cell_of[name]) and depth < 8 and any(
                    reaches_scan_input(out) for out in driven.get(name, [])):
                for out in driven.get(name, []):
                    cut(out, depth + 1)
                continue
            wire = f"bypass_cut_{len(cuts)}"
            lines[number] = re.sub(r"\." + pin + r"\(" + re.escape(net) + r"\s*\)", f".{pin}({wire})", lines[number])
            cuts.append((name, cell_of[name], pin, net))

    for net in sorted(outputs):
        cut(net)
    if not cuts:
        sys.exit(f"the bypass flops of {args.wrapper} drive nothing but scan inputs")

    declarations = [f" wire bypass_cut_{index};" for index in range(len(cuts))]
    first_wire = next(number for number, line in enumerate(lines) if line.lstrip().startswith("wire "))
    lines[first_wire:first_wire] = declarations
    with open(args.output, "w") as out:
        out.write("\n".join(lines))

    cells = sorted({cell for _, cell, _, _ in cuts})
    print(f"{len(outputs)} bypass outputs of {args.wrapper}, {len(cuts)} loads cut ({', '.join(cells)})")
    for instance, cell, pin, net in cuts[:3]:
        print(f"  {instance} {cell} {pin} was on {net}")


if __name__ == "__main__":
    main()
