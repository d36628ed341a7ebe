# rxc_lane, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode holds scan_en low, which selects the functional input of
# every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs get twice the
# derate of the standard cells, and their setup checks grow by as much.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $register_files
set_timing_derate -cell_delay -late 1.10 $register_files
set_timing_derate -cell_check -late 1.10 $register_files

# Port budgets count from the mean clock arrival at the lane's registers.
# The top takes 300 ps of each cycle on either side of the boundary, for
# its band flop and its wire to or from the lane's edge. Outputs hold for
# 30 ps, the skew that the top may leave between its flops and ours.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# beats from the holding buffer, north edge
set beat_inputs [get_ports {in_valid in_sof in_data[*]}]
set_input_delay {*}$core -max 300 $beat_inputs
set_input_delay {*}$core -min 0 $beat_inputs
set_output_delay {*}$core -max 300 [get_ports {in_ready in_hold in_full}]
set_output_delay {*}$core -min -30 [get_ports {in_ready in_hold in_full}]

# register bus from the decoder, north edge
set register_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max 300 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs
set register_outputs [get_ports {cfg_rvalid cfg_rdata[*] sts_error}]
set_output_delay {*}$core -max 300 $register_outputs
set_output_delay {*}$core -min -30 $register_outputs

# reset, already synchronized by the top, north edge
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# staging records and credits, south edge
set record_outputs [get_ports {out_valid out_first out_last out_data[*]}]
set_output_delay {*}$core -max 300 $record_outputs
set_output_delay {*}$core -min -30 $record_outputs
set_input_delay {*}$core -max 300 [get_ports {stg_free[*] rel_hold batch_written[*] batch_lost[*]}]
set_input_delay {*}$core -min 0 [get_ports {stg_free[*] rel_hold batch_written[*] batch_lost[*]}]

# status to the top's status flops, south edge
set status_outputs [get_ports {sts_drop sts_stall}]
set_output_delay {*}$core -max 300 $status_outputs
set_output_delay {*}$core -min -30 $status_outputs

# scan chains, inputs north and outputs south, with no meaning here
set_input_delay {*}$core -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -30 [get_ports {scan_out[*]}]
