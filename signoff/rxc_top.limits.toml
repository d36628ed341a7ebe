# Receive coalescer top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress from the adjacent receive pipeline, north edge, core_clk
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.020, 0.360]
output_ns = [0.0, 0.380]

# Egress to the host DMA engine, south edge, host_clk
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]

# Interrupts and status to a distant interrupt controller, south edge, core_clk
[[timing.port]]
name = ["irq_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.520]
load_ff = 10.0

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lane_frags_per_kcycle"
min = 1000

[[goal]]
figure = "bench_credit_return_cycles"
max = 8

# Outline at RTL freeze: 1,044 x 174 um, 6:1, from four lanes at a 256 um pitch
[[goal]]
figure = "die_area_um2"
max = 181656
