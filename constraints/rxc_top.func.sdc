# rxc_top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# host_clk, asynchronous to core_clk
create_clock -name host_clk -period 1000 [get_ports host_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# Functional mode holds scan_en low, which selects the functional input of
# every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {irq_batch[*] irq_error sts_drop[*] sts_stall[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging register files have a typical view only, so their arcs get
# twice the derate of the standard cells, and their setup checks grow by as
# much.
set register_files [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files
set_timing_derate -cell_check -late 1.10 $register_files

# Port budgets count from the mean clock arrival at each clock's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set host [at_mean_arrival host_clk]

# ingress from the receive pipeline, north edge, core_clk
set rx_inputs [get_ports {rx_valid rx_lane[*] rx_data[*] rx_beat_valid[*] rx_sof[*]}]
set_input_delay {*}$core -max 360 $rx_inputs
set_input_delay {*}$core -min 20 $rx_inputs
set_output_delay {*}$core -max 380 [get_ports {rx_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {rx_credit[*]}]

# egress to the host DMA engine, south edge, host_clk
set tx_outputs [get_ports {tx_valid tx_addr[*] tx_data[*] tx_be[*]}]
set_output_delay {*}$host -max 450 $tx_outputs
set_output_delay {*}$host -min 0 $tx_outputs
set_input_delay {*}$host -max 450 [get_ports tx_credit]
set_input_delay {*}$host -min 20 [get_ports tx_credit]

# interrupts and status to the interrupt controller, south edge, core_clk
set status_outputs [get_ports {irq_batch[*] irq_error sts_drop[*] sts_stall[*]}]
set_output_delay {*}$core -max 520 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# Scan ports carry no meaning in this mode. They get the budgets of their
# neighbours on the same edge and clock, so that no path is left untimed.
# Chains 0 to 33 are on core_clk, 34 and 35 on host_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 360 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 20 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 520 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$host -max 450 [get_ports {scan_in[34] scan_in[35]}]
set_input_delay {*}$host -min 20 [get_ports {scan_in[34] scan_in[35]}]
set_output_delay {*}$host -max 450 [get_ports {scan_out[34] scan_out[35]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[34] scan_out[35]}]

# reset pins
set reset_pins [get_ports {core_rst_n host_rst_n}]

# The resets are asynchronous at the pins and reach only the first stage
# of their reset synchronizers. Each pin counts from an edge of its own
# domain's clock, because a path from an unclocked pin stays unconstrained
# in OpenSTA, and is then bounded like any crossing. The edge is the one at
# the clock port, since a budget from the mean arrival would count the
# tree's latency into the bound (130 ps over it after the top's tree).
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock host_clk 0 [get_ports host_rst_n]
set_max_delay 900 -ignore_clock_latency -from $reset_pins
# A raw reset has no clock to hold against, so its hold check is cut.
set_false_path -hold -from $reset_pins

# Crossings between core_clk and host_clk. Every synchronizer's first stage
# (register meta of rxc_sync) takes one bit from the other clock: staging
# pointers in Gray code, mailbox and batch-done toggles, the joint clear
# request and acknowledge, and each domain's reset as the other sees it.
set first_stages [get_pins {*.meta$*/D}]

# A Gray pointer must reach its synchronizer within one cycle of the faster
# clock, so that the read side never samples two codes in flight.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
# The same bound for pointers and toggles that return to core_clk.
set_max_delay 900 -ignore_clock_latency -from [get_clocks host_clk] -to $first_stages
# Hold between unrelated clocks has no meaning, and the two flops of the
# synchronizer settle it, so the hold check is cut on these paths alone.
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
# As above, for crossings into core_clk.
set_false_path -hold -from [get_clocks host_clk] -to $first_stages

# The mailbox holds its access (mail_*) from the request toggle until the
# acknowledge returns, and the host side copies it only after the toggle
# has passed its synchronizer, two host_clk cycles at least. Bound the data
# like the toggle, so that it has long settled at the copy. The copy is
# named by its clock, because synthesis names those flops after whichever
# wire they drive.
set mailbox_held [get_cells {u_mailbox.mail_*}]
set_max_delay 900 -ignore_clock_latency -from $mailbox_held -to [get_clocks host_clk]
# The held data has no hold relation with host_clk.
set_false_path -hold -from $mailbox_held -to [get_clocks host_clk]
