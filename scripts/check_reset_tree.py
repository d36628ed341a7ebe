#!/usr/bin/env python3
# Reset trees and lane boundary flops of rxc_top, from its RTL
#
#   python3 scripts/check_reset_tree.py [--rtl DIR] [--cells DIR ...] [--out DIR]

import argparse
import json
import os
import re
import subprocess
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
RESET_PORT = re.compile(r"^(u_[^.]+)\.(rst_n|core_reset_n|host_reset_n)$")
BLACKBOXES = ["rxc_lane", "fakeregfile_128x64", "fakeregfile_64x64", "ICGx1_ASAP7_75t_R"]

results = []


def judge(name, ok, text):
    ok = bool(ok)
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def give_up(text):
    print(f"FAIL elaborate: {text}")
    print("check_reset_tree: failed, nothing was checked")
    sys.exit(1)


# elaboration, flat, with the lane and the kit's cells as boxes
parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--cells", action="append", default=None)
parser.add_argument("--out", default="build/checks/reset_tree")
args = parser.parse_args()
cells_dirs = args.cells if args.cells else ["tb/cells", "tb/macros"]
os.makedirs(args.out, exist_ok=True)
netlist = os.path.join(args.out, "rxc_top.json")
log = os.path.join(args.out, "yosys.log")
if os.path.exists(netlist):
    os.remove(netlist)

slang = ["--top", "rxc_top", "--ignore-assertions", "-D", "SYNTHESIS", "-y", args.rtl]
for folder in cells_dirs:
    slang += ["-y", folder]
slang += ["--libext", ".sv"]
for name in BLACKBOXES:
    slang += ["--blackboxed-module", name]
slang += [os.path.join(args.rtl, "rxc_pkg.sv"), os.path.join(args.rtl, "rxc_top.sv")]
script = f"read_slang {' '.join(slang)}; hierarchy -top rxc_top; proc; flatten; opt_clean; write_json {netlist}"
try:
    run = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    give_up(f"yosys did not run ({error})")
if run.returncode != 0 or not os.path.exists(netlist):
    give_up(f"yosys ended with status {run.returncode}, see {log}")
with open(netlist) as handle:
    modules = json.load(handle)["modules"]
if "rxc_top" not in modules:
    give_up("no rxc_top in the netlist")
top = modules["rxc_top"]
cells = top["cells"]
nets = top["netnames"]

# drivers and loads of every bit
driver = {}
loads = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        direction = cell.get("port_directions", {}).get(port, "input")
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if direction == "output":
                driver[bit] = (name, port, index)
            else:
                loads.setdefault(bit, []).append((name, port, index))
for name, port in top["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if isinstance(bit, str):
            continue
        if port["direction"] == "input":
            driver[bit] = (name, "port", index)
        else:
            loads.setdefault(bit, []).append((name, "port", index))


def is_flop(name):
    return name in cells and cells[name]["type"] in FLOPS


def flop_d(name, index):
    return cells[name]["connections"]["D"][index]


bit_names = {}
for name, net in sorted(nets.items(), key=lambda item: item[0].count(".")):
    for index, bit in enumerate(net["bits"]):
        if not isinstance(bit, str) and not name.startswith("$") and bit not in bit_names:
            bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"


def net_name(bit):
    return bit_names.get(bit, f"net {bit}")


def synchronizer(pin):
    """The output of the two-flop reset synchronizer behind a reset pin."""
    bit = top["ports"][pin]["bits"][0]
    for stage in range(2):
        flops = [(name, index) for name, port, index in loads.get(bit, []) if port == "D" and is_flop(name)]
        if len(flops) != 1 or len(loads[bit]) != 1:
            return None
        name, index = flops[0]
        bit = cells[name]["connections"]["Q"][index]
    return bit


def walk(bit, stop):
    """Flops between a reset net and a synchronizer output, or why not."""
    depth = 0
    while bit not in stop:
        source = driver.get(bit)
        if source is None:
            return None, f"{net_name(bit)} has no driver"
        if source[1] == "port":
            return None, f"{net_name(bit)} comes from the input port {source[0]}"
        if not is_flop(source[0]) or source[1] != "Q":
            return None, f"{net_name(bit)} comes from {cells[source[0]]['type']}, not from a flop"
        bit = flop_d(source[0], source[2])
        depth += 1
        if depth > 8:
            return None, "no synchronizer within 8 flops"
    return depth, stop[bit]


core_sync = synchronizer("core_rst_n") if "core_rst_n" in top["ports"] else None
host_sync = synchronizer("host_rst_n") if "host_rst_n" in top["ports"] else None
if core_sync is None or host_sync is None:
    give_up("no two-flop reset synchronizer behind core_rst_n and host_rst_n")
syncs = {core_sync: "core", host_sync: "host"}

lanes = sorted(name for name, cell in cells.items() if cell["type"] == "rxc_lane")
if not lanes:
    give_up("no lane (rxc_lane) in rxc_top")
print(f"check_reset_tree: {len(lanes)} lanes, {len(cells)} cells in rxc_top")

# The synchronized resets go only into flops.
for sync, domain in syncs.items():
    bad = [cells[name]["type"] if name in cells else name for name, port, index in loads.get(sync, [])
           if not (port == "D" and is_flop(name))]
    judge(f"synchronizer {domain}", not bad and loads.get(sync),
          f"the synchronized {domain} reset feeds {len(loads.get(sync, []))} flops"
          + (f" and also {', '.join(sorted(set(bad)))}" if bad else ""))

# reset pins of the regions, each with the domain of its clock
clocks = {top["ports"][name]["bits"][0]: name[:4] for name in ("core_clk", "host_clk") if name in top["ports"]}
regions = {}
for name in sorted(nets):
    match = RESET_PORT.match(name)
    if not match or len(nets[name]["bits"]) != 1 or f"{match.group(1)}.rst_pin_n" in nets:
        continue
    if match.group(2) == "rst_n":
        clock = nets.get(f"{match.group(1)}.clk", {}).get("bits", [None])[0]
        domain = clocks.get(clock)
    else:
        domain = match.group(2)[:4]
    regions[name] = (nets[name]["bits"][0], domain)
for lane in lanes:
    regions[f"{lane}.rst_n"] = (cells[lane]["connections"]["rst_n"][0],
                                clocks.get(cells[lane]["connections"]["core_clk"][0]))

# every region from a reset flop of its own, one stage behind its synchronizer
owners = {}
for region, (bit, domain) in regions.items():
    owners.setdefault(bit, []).append(region)
found = {"core": [], "host": []}
for region, (bit, domain) in sorted(regions.items()):
    depth, reached = walk(bit, syncs)
    if domain is None:
        judge(f"reset {region}", False, "its clock is neither core_clk nor host_clk")
        continue
    if depth is None:
        judge(f"reset {region}", False, reached)
        continue
    if reached != domain:
        judge(f"reset {region}", False, f"takes the {reached} reset, but runs on {domain}_clk")
        continue
    if depth == 0:
        judge(f"reset {region}", False, "takes the synchronizer's output straight, with no flop of its own")
        continue
    problems = []
    if depth != 1:
        problems.append(f"{depth} stages behind the {domain} synchronizer")
    flop_clock = clocks.get(cells[driver[bit][0]]["connections"]["CLK"][0])
    if flop_clock != domain:
        problems.append(f"its flop runs on {flop_clock or 'another'} clock")
    others = [name for name in owners[bit] if name != region]
    if others:
        problems.append(f"shares its flop with {', '.join(others)}")
    lane = region.split(".")[0]
    if lane in lanes:
        extra = [entry for entry in loads.get(bit, []) if entry != (lane, "rst_n", 0)]
        if extra:
            problems.append(f"its flop also feeds {len(extra)} other pins")
    judge(f"reset {region}", not problems,
          f"from {net_name(bit)}, one stage behind the {domain} synchronizer" if not problems else
          f"from {net_name(bit)}, " + "; ".join(problems))
    if not problems:
        found[domain].append(region)
judge("reset regions core", len(found["core"]) > len(lanes),
      f"{len(found['core'])} core regions with a reset flop of their own")
judge("reset regions host", len(found["host"]) > len(lanes),
      f"{len(found['host'])} host regions with a reset flop of their own")

# rel_hold of each lane from a flop of its own
holders = {}
for lane in lanes:
    bit = cells[lane]["connections"]["rel_hold"][0]
    source = driver.get(bit)
    own = source is not None and is_flop(source[0]) and loads.get(bit) == [(lane, "rel_hold", 0)]
    holders.setdefault(bit, []).append(lane)
    judge(f"rel_hold {lane}", own,
          f"from {net_name(bit)}" if own else f"{net_name(bit)} is not a flop that drives this lane alone")
judge("rel_hold flops", len(holders) == len(lanes), f"{len(holders)} flops for {len(lanes)} lanes")

# batch_written of each lane from flops of its own
for lane in lanes:
    bits = cells[lane]["connections"]["batch_written"]
    shared = []
    for index, bit in enumerate(bits):
        source = driver.get(bit)
        if source is None or not is_flop(source[0]) or loads.get(bit) != [(lane, "batch_written", index)]:
            shared.append(f"[{index}] {net_name(bit)}")
    judge(f"batch_written {lane}", bits and not shared,
          f"{len(bits)} bits, each from a flop that drives this lane alone" if not shared else
          f"not from a flop that drives this lane alone: {', '.join(shared)}")

# the lane's records land in flops before staging
for lane in lanes:
    stray = []
    for port in ("out_valid", "out_last", "out_data"):
        for index, bit in enumerate(cells[lane]["connections"][port]):
            sinks = loads.get(bit, [])
            if not sinks or any(not (sink_port == "D" and is_flop(name)) for name, sink_port, _ in sinks):
                kinds = sorted({cells[name]["type"] if name in cells else "port" for name, _, _ in sinks})
                stray.append(f"{port}[{index}] to {', '.join(kinds) if kinds else 'nothing'}")
    judge(f"records {lane}", not stray,
          "out_valid, out_last and out_data go only into flops" if not stray else
          f"{len(stray)} bits do not go straight into a flop, first {'; '.join(stray[:3])}")

failed = results.count(False)
print(f"check_reset_tree: {'passed' if not failed else 'failed'}, {len(results) - failed} of {len(results)} checks")
sys.exit(1 if failed or not results else 0)
