# Receive coalescer lane with change order A, on the ECO layout of build/eco_a
include = "signoff/rxc_lane.limits.toml"
name = "rxc_lane-eco_a"
# made by make eco-a-tree from designs/rxc_lane.json: the patched tree's files
# and the stall run added to the bench
design = "$eco/rxc_lane.json"

# -D layout=eco_grt judges the database written at global routing, before
# the changed nets are routed in detail. -D eco=FOLDER judges a build made
# with make's ECO_A=FOLDER.
[vars]
layout = "eco"
eco = "build/eco_a"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/$layout.odb"
def = "$eco/$layout.def"
gds = "$eco/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxc_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# port budgets as for the base lane (signoff/rxc_lane.toml)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [-0.030, 0.300]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte offsets that are multiples of 4, so address bits [1:0] select no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement, so scan_in and scan_out are only wired in the layout"

# Macros, clock tree, pins and outline stay as routed. Only the ECO's own
# cells are new, and the new register joins the clock leaf of the scan flop
# nearest the release engine's loads (flow/eco_rxc_lane.tcl names it).
[frozen]
start = "build/rxc_lane/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_front.u_release.short_space$_DFF_P_"]
reason = "change order A adds the release-stall register short_space as a sink on an existing clock leaf beside the release engine"

# Change order A: at most 2% of the lane's 66,681 cells (the ninth pass's
# final lane, fill and taps aside) added or moved, and the stall run's two
# cases at 4 entries of space.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / 66681"
max = 2.0

[[goal]]
figure = "bench_stall_between_released"
min = 1

[[goal]]
figure = "bench_stall_short_released"
max = 0
