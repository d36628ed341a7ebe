# Global routing stage
source $::env(FLOW_DIR)/setup.tcl
read_db $out/6_cts.odb
set block [ord::get_db_block]
check_macros
source $flow/parasitics.tcl
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# layers and capacity
set signal_layers $::env(SIGNAL_LAYERS)
set bottom [lindex $signal_layers 0]
set top [lindex $signal_layers end]
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment $bottom-$top $::env(ROUTE_ADJUSTMENT)
# ROUTE_ADJUSTMENT_UPPER replaces the adjustment on M6 and above. On the
# top these layers carry the trunks over the lanes, which have no pins there,
# and the supply stacks already take the capacity of the routing cells that
# hold their pads; the common 0.2 left the trunks 3 tracks a cell of the 9.
if {[info exists ::env(ROUTE_ADJUSTMENT_UPPER)]} {
  set_global_routing_layer_adjustment M6-$top $::env(ROUTE_ADJUSTMENT_UPPER)
}
# ROUTE_LAYER_ADJUSTMENTS gives single layers their own adjustment, as
# pairs of layer and value. The lane holds more of M2 back, where the cells'
# pins land and where most of the detailed router's end-of-line markers were.
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
pin_access
# ROUTE_ALLOW_CONGESTION lets a level with overflow go on to detailed
# routing, so that a first pass reaches a GDS with its faults counted.
set congestion_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
global_route -congestion_report_file $out/reports/congestion.rpt \
  -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) {*}$congestion_args -verbose

# Timing repair on the routed estimates. repair_design is left out here,
# because it stopped in the router (GRT-0183, heap underflow in the 3D
# maze) on one of its nets; slew and load were repaired with the tree.
# ROUTE_REPAIR=0 leaves it out on a level let through with overflow, whose
# estimates mean little and whose reroute takes the longest.
if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  # the port budgets from the routed estimate, as the reports below
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10
  set_dont_use {HB*}

  # ROUTE_REROUTE=full routes every net again after the repair instead of
  # the moved ones only. Neither keeps the repair's slack in the lane, since
  # the router hands detours to nets that the repair has just made critical
  # (runs/sixth_pass_lane.rst).
  if {[info exists ::env(ROUTE_REROUTE)] && $::env(ROUTE_REROUTE) eq "full"} {
    detailed_placement
    if {[catch {global_route -congestion_report_file $out/reports/congestion_repair.rpt \
        -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) {*}$congestion_args -verbose} message]} {
      fail "global route after repair: $message"
    }
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt {*}$congestion_args
  }
}

# The kit's technology LEF has no antenna rules, so this finds nothing; it
# stays in so that a rule added to the LEF is repaired.
repair_antennas -iterations 3
check_antennas -report_file $out/reports/grt_antennas.rpt
if {[catch {check_placement -verbose -report_file_name $out/reports/check_placement_grt.rpt} message]} {
  fail "placement is not legal after global routing: $message"
}
global_connect

# reports. After a route with overflow allowed the router keeps no
# estimate (EST-0005), and the placement estimate stands in, as the report
# says.
set estimate global_routing
if {[catch {estimate_parasitics -global_routing}]} {
  set estimate placement
  estimate_parasitics -placement
}
# Port budgets count from the registers' mean clock arrival, which the SDC
# computes as it is read: read at the start of the stage, before any
# parasitics, it put the top's tx_ outputs 81 ps out in hold
# (runs/seventh_pass.rst), so the reports read it again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $out/reports/grt_timing.txt w]
puts $report "parasitics   $estimate estimate"
puts $report [slack_line setup slow max]
puts $report [slack_line hold fast min]
if {[info exists ::env(TRUNK_GUIDES)] && $::env(TRUNK_GUIDES)} {
  puts $report "center trunks estimated on the global routes, before their guides are drawn again"
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/reports/grt_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.rpt

# center trunks on their own rows
if {[info exists ::env(TRUNK_GUIDES)] && $::env(TRUNK_GUIDES)} {
  source $flow/trunk_guides.tcl
  set redrawn 0
  foreach net [$block getNets] {
    if {[string match trunk_center_* [$net getName]]} {
      redraw_trunk $net
      incr redrawn
    }
  }
  if {$redrawn != 1024} {
    fail "expected 1,024 center trunk nets, found $redrawn"
  }
  puts "Trunk guides: $redrawn center trunk nets on M6 along their rows"
}
write_db $out/7_grt.odb
