# Detailed routing stage
source $::env(FLOW_DIR)/setup.tcl
read_db $out/7_grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "no global routes in 7_grt.odb"
}

# Fill goes in ahead of the router, so that the router sees the decap
# cells' metal and no wire is left too close to it.
set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $out/reports/check_placement_route.rpt} message]} {
  fail "placement is not legal after fill: $message"
}

set signal_layers $::env(SIGNAL_LAYERS)
set bottom [lindex $signal_layers 0]
set top [lindex $signal_layers end]
set_routing_layers -signal $bottom-$top -clock M4-$top
# ROUTE_END_ITERATION bounds the router's search and repair passes on a
# level that was let through with overflow.
set iteration_args {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set iteration_args [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}$iteration_args

check_antennas -report_file $out/reports/route_antennas.rpt
if {![design_is_routed -verbose]} {
  fail "nets are left unrouted"
}
tee -file $out/reports/route_area.txt "report_design_area"
write_db $out/8_route.odb
