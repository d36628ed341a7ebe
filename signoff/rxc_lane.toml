# Receive coalescer lane partition
include = "signoff/rxc_lane.limits.toml"
design = "designs/rxc_lane.json"

[files]
synth = "build/rxc_lane/1_synth.v"
odb = "build/rxc_lane/final.odb"
gds = "build/rxc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxc_lane.shift.sdc"]

# The kit's fakeregfile models have other ports than the LEF, so our own
# models stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Port budgets, derived from the top's floorplan in the constraints
# document. The top's band flops and wires take 300 ps on either side, and
# outputs hold for the 30 ps of skew that the top may leave.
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

# Registers are 32-bit words at byte offsets that are multiples of 4
# (Interface, configuration registers), so the two low address bits select
# nothing.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words at byte offsets that are multiples of 4, so address bits [1:0] select no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement, so scan_in and scan_out are only wired in the layout"
