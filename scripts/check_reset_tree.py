#!/usr/bin/env python3
# Core reset tree and lane boundary flops of rxc_top, from its RTL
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
RESET_PORT = re.compile(r"^(u_[^.]+)\.(rst_n|core_reset_n)$")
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

# The synchronized core reset goes only into flops.
bad = [cells[name]["type"] if name in cells else name for name, port, index in loads.get(core_sync, [])
       if not (port == "D" and is_flop(name))]
judge("synchronizer", not bad and loads.get(core_sync),
      f"the synchronized core reset feeds {len(loads.get(core_sync, []))} flops"
      + (f" and also {', '.join(sorted(set(bad)))}" if bad else ""))

# every core region and every lane from a reset flop of its own, at one depth
regions = {}
for name in sorted(nets):
    match = RESET_PORT.match(name)
    if match and len(nets[name]["bits"]) == 1 and f"{match.group(1)}.rst_pin_n" not in nets:
        regions[match.group(1)] = nets[name]["bits"][0]
for lane in lanes:
    regions[lane] = cells[lane]["connections"]["rst_n"][0]
depths = {}
owners = {}
for region, bit in regions.items():
    depth, reached = walk(bit, syncs)
    if depth is None:
        judge(f"reset {region}", False, reached)
        continue
    if reached == "host":
        continue
    if depth == 0:
        judge(f"reset {region}", False, "takes the synchronizer's output straight, with no flop of its own")
        continue
    depths[region] = depth
    owners.setdefault(bit, []).append(region)
    if region in lanes:
        others = [entry for entry in loads.get(bit, []) if entry != (region, "rst_n", 0)]
        judge(f"reset {region}", not others,
              f"rst_n from {net_name(bit)}, {depth} stage{'s' if depth > 1 else ''} behind the synchronizer"
              + (f", which also feeds {len(others)} other pins" if others else ""))
for bit, names in owners.items():
    if len(names) > 1:
        judge("reset sharing", False, f"{', '.join(names)} share the reset flop of {net_name(bit)}")
core_regions = sorted(depths)
judge("reset regions", len(core_regions) > len(lanes) and all(len(names) == 1 for names in owners.values()),
      f"{len(core_regions)} core regions with a reset flop of their own"
      + (f": {', '.join(core_regions)}" if core_regions else ""))
if not depths:
    judge("reset depth", False, "no core region takes its reset from a flop")
else:
    judge("reset depth", len(set(depths.values())) == 1,
          "every core region leaves reset in the same cycle" if len(set(depths.values())) == 1 else
          "depths differ: " + ", ".join(f"{region} {depth}" for region, depth in sorted(depths.items())))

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
