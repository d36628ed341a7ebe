# Receive coalescer top level, ECO revision with change order B
include = ["signoff/rxc_top.limits.toml", "signoff/rxc_top.power.toml"]
name = "rxc_top_eco"
design = "build/eco_top/rxc_top.json"

# The base top that change order B was made on: make's build of it, or a
# kept copy of its final files (-D base=FOLDER) while the build moves on.
[vars]
base = "build/rxc_top"

# The ECO adds its cells to the routed top, so the ECO's netlist stands for
# synthesis and the register proof against the patched RTL does the work.
[files]
synth = "build/eco_b/eco.v"
odb = "build/eco_b/eco.odb"
def = "build/eco_b/eco.def"
gds = "build/eco_b/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxc_top.shift.sdc"]

# The kit's fakeregfile models have other ports than the LEF, so our own
# models stand in. The 64x64 files sit inside the lanes.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The ECO lane (change order A), placed four times, with the views of its
# routed ECO layout (make eco-a-views)
[[macro]]
name = "rxc_lane"
lef = "build/handoff/rxc_lane_eco/rxc_lane.lef"
gds = "build/eco_a/final/final.gds"
lib = { slow = "build/handoff/rxc_lane_eco/rxc_lane_slow.lib", typical = "build/handoff/rxc_lane_eco/rxc_lane_typical.lib", fast = "build/handoff/rxc_lane_eco/rxc_lane_fast.lib" }

# Scan ports in functional mode, on the north and south edges beside the
# ingress and the status outputs
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.020, 0.360]
output_ns = [0.0, 0.450]

# Crossings. Names are the flops as synthesis leaves them; the Gray count
# registers and the batch end toggles take the name of the synchronizer
# input that they drive, and the egress enable that of its wire in the top.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "host_rst_n"]
reason = "each reset pin is asynchronous and goes through a two-flop reset synchronizer in its own domain"

# Shift mode only shifts the chains, and the crossing search passes over it,
# so the resets need no entry of their own there.

[[crossing]]
scheme = "synchroniser"
from = ["u_staging*.u_published_sync.g_bit*.u_sync.d$*", "u_staging*.u_read_pointer_sync.g_bit*.u_sync.d$*"]
reason = "staging counts in Gray code, each bit into its own two-flop synchronizer: complete records towards host_clk, the entry read pointer back to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mailbox.request$*", "u_mailbox.acknowledge$*", "u_status.g_lane*.g_column*.u_batch_sync.d$*", "u_status.g_lane*.g_column*.u_lost_sync.d$*", "u_staging*.batch_old_toggle$*", "u_staging*.loss_toggle$*", "u_staging*.core_reset_n$*", "egress_enable$*"]
reason = "mailbox request and acknowledge toggles; the toggles that report to core_clk a closing line of each column written or lost, a closing line of before the last core reset written, and a lost line; each staging side's core reset region flop, which its host side synchronizes to tell which records are of before the reset; and the EGRESS_CONTROL enable that the holding buffers follow"

[[crossing]]
scheme = "synchroniser"
from = ["u_joint_clear.request$*", "u_joint_clear.acknowledge$*", "host_joint_reset_n$*"]
reason = "joint clear request and acknowledge, and the host reset as the core side sees it, from the joint clear's own host reset flop"

[[crossing]]
scheme = "qualified"
from = ["u_mailbox.mail_*"]
reason = "the mailbox access is held from the request toggle until its acknowledge, and the host side copies it on a clock gate that the synchronized toggle enables"

# A staging word is written on core_clk and read on host_clk inside the
# register files, only after the Gray count of complete records has
# crossed. The crossing search does not look inside macros, so it finds no
# crossing there and takes no entry for it; the Gray counts' synchronizers
# above are what it judges.

# Host memory is written in lines whose byte enables are a prefix from byte
# 0, and a register read response has tx_be = 64'hFF (Interface, egress and
# host memory layout), so tx_be[0] is always 1.
[[allow]]
what = "constant_output"
names = ["tx_be[0]"]
reason = "byte enables are a prefix from byte 0 on every line and 64'hFF on a register read response, so byte 0 is always enabled"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement, so scan_in and scan_out are only wired in the layout"

# The repaired routed top (tenth pass) is the start. Macros, pins, outline
# and the tree stay, and no placed cell may move. The new flops join a
# host_clk leaf, and fill is taken out and placed again around the new
# cells; sign-off counts neither new logic cells nor fill as a change to
# except, so only the new flops are listed.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_egress.above_mark*", "u_egress.high_water*", "u_egress.jump_last*"]
reason = "change order B adds 137 cells and 9 scan flops beside the arbiter on an existing host_clk leaf and chain, and fill is placed again around them"

# Change order B: cells added and moved within 2% of the top's 52,044
# instances (fill and taps aside, as flow/eco_rxc_top.tcl counts them), and the bench figures that show the mark
# at work. With the mark at 0, lane 0 takes 2 of the first 8 grants as in the
# base round robin; above mark 1 it takes 5.
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 1040

[[goal]]
figure = "bench_priority_round_robin_lane0_of_8"
max = 2

[[goal]]
figure = "bench_priority_mark_lane0_of_8"
min = 5
