#!/usr/bin/env python3
"""Run-time copy of a netlist for the shift benches."""

import argparse
import re

DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s+)?(\\\S+|[\w$]+)\s*[;,]")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|[\w$]+)\s+\(")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        lines = netlist.read().split("\n")

    # OpenROAD names a tie cell after the net it drives, and Verilog keeps
    # nets and instances in one name space, so such cells get a suffix.
    nets = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            nets.add(plain(match.group(1)))
    renamed = 0
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and plain(match.group(2)) in nets:
            lines[number] = line[:match.start(2)] + match.group(2) + "_cell" + line[match.end(2):]
            renamed += 1
    print(f"prepare_netlist: {renamed} cells renamed off their nets")

    with open(args.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
