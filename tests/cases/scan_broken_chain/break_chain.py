#!/usr/bin/env python3
"""Bad netlist for the shift simulation: the middle flop of one chain takes
its scan input from the net ahead of the previous flop, so the chain loses a
stage."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+|[\w$]+)\s+\(")
SCAN_INPUT = re.compile(r"\.SI\((\\\S+ |[^)\s]+)\)")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def chain_flops(path, chain):
    flops = []
    current = None
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line:
                current = None
            elif line.startswith("flops "):
                current = int(line.split()[1])
            elif current == chain:
                flops.append(plain(line))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.txt of the netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {args.chain} has no flop list in {args.chains}")
    middle = len(flops) // 2
    victim, previous = flops[middle], flops[middle - 1]

    with open(args.netlist) as netlist:
        lines = netlist.read().split("\n")
    scan_inputs = {}
    instance = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            instance = plain(match.group(2))
        if instance in (victim, previous):
            pin = SCAN_INPUT.search(line)
            if pin:
                scan_inputs[instance] = (number, pin.group(1))
        if line.rstrip().endswith(");"):
            instance = None
    if victim not in scan_inputs or previous not in scan_inputs:
        sys.exit(f"break_chain: no SI pin found on {victim} or {previous}")

    number, old_net = scan_inputs[victim]
    new_net = scan_inputs[previous][1]
    lines[number] = lines[number].replace(f".SI({old_net})", f".SI({new_net})", 1)
    print(f"break_chain: chain {args.chain}, flop {middle} of {len(flops)} ({victim}) "
          f"takes SI from {new_net.strip()} instead of {old_net.strip()}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
