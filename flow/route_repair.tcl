# Repair on the routed database: the last setup and hold misses, fixed by
# an ECO round on the extracted parasitics of the detailed route
#
# The global route's estimate is not what sign-off reads. This stage
# extracts the routed level, repairs timing against that, legalizes only the
# new and resized cells, takes the wires off every net whose pins changed or
# moved, and routes those nets again in detail. A level with no miss passes
# through unchanged.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl
read_db $out/8_route.odb
set block [ord::get_db_block]

# The route's guides of every net, as the detailed route used them. The
# global routes below give every net new guides; a net that the repair does
# not touch keeps its wires, and with new guides that do not cover them the
# router warned of 11,537 nets with pins outside their guides (design
# review, finding L6). Those nets get their own guides back before the
# route.
proc save_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set records {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      lappend records [list [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $records
  }
  return $guides
}
proc restore_guides {guides skip} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  dict for {name records} $guides {
    if {[dict exists $skip $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    $net clearGuides
    foreach record $records {
      lassign $record layer_name via_name x0 y0 x1 y1 congested jumper to_term
      set layer [$tech findLayer $layer_name]
      set via_layer [expr {$via_name eq "" ? $layer : [$tech findLayer $via_name]}]
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      if {$jumper} {
        $guide setIsJumper 1
      }
      if {$to_term} {
        $guide setIsConnectedToTerm 1
      }
    }
    incr restored
  }
  return $restored
}
set route_guides [save_guides]
if {[dict size $route_guides] == 0} {
  fail "the routed database holds no guides"
}
check_macros
source $flow/parasitics.tcl
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]

# Instances that share a net's name take the suffix _cell, as in the
# extraction session that wrote the route's parasitics (flow/route_extract.tcl).
rename_net_named_insts $block

# Parasitics of the route, one read for each corner. They are extracted in
# a session of their own (flow/route_extract.tcl): the extraction reorders
# the wires of every net in the database, and a detailed route after it in
# the same session found 1.27 million violations in its first pass where the
# route as read found 950 (design review, finding L6).
if {![file exists $out/8_route.spef]} {
  fail "no parasitics of the route ($out/8_route.spef)"
}
proc read_route_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out/8_route.spef
  }
}
read_route_parasitics
# Port budgets count from the registers' mean clock arrival, which the SDC
# computes as it is read, so it is read again with the parasitics in.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [open $out/reports/repair_timing.txt w]
puts $report "before       extracted route"
puts $report [slack_line setup slow max]
puts $report [slack_line hold fast min]

set physical {^(TAPCELL|FILLER|DECAP)}
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Change order A provision (plan, Change provisions): the lane's
# release to column-update enable path keeps 60 ps of setup slack in the
# signed-off base, so that the release stall term of the change fits on it.
# The seventh pass's final lane left 9.7 ps there (make eco-a-provision).
# The repair sees the path 60 ps tighter through a maximum delay of the
# period less 60 ps, which keeps the clock latencies; the SDC is read again
# before the reports after the repair, so that no report carries it.
set provision_nets [get_nets -quiet {u_back.u_assembler.g_count*.u_count_gate.enable}]
if {[llength $provision_nets]} {
  set provision_ps 60
  set_max_delay [expr {[get_property [get_clocks core_clk] period] - $provision_ps}] -through $provision_nets
  puts $report [format "%-12s %d column-update enable nets held %d ps tighter (change order A)" provision \
    [llength $provision_nets] $provision_ps]
}

set setup_miss [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
set hold_miss [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < 0}]
if {!$setup_miss && !$hold_miss} {
  puts "Repair: no setup or hold miss on the extracted route, nothing changed"
  puts $report "repair       none needed"
  close $report
  # the routed database stands, and with it the route's violation report
  file copy -force $out/reports/route_drc.rpt $out/reports/route_repair_drc.rpt
  write_db $out/8_repair.odb
  exit
}

# fill out, so that the repair's cells find room
set fill {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fill $inst
  }
}
foreach inst $fill {
  odb::dbInst_destroy $inst
}
set before_cells [snapshot]
set before_pins [net_pins]

# A global route of the whole level with its own adjustments. The router's
# database callbacks stay registered from the routed database, and a change
# of a cell before the router has run crashed the stage (in
# grt::GlobalRouter::addDirtyNet, from a threshold swap), so the level is
# routed globally before the repair as well as after it.
proc route_globally {report_name} {
  set signal_layers $::env(SIGNAL_LAYERS)
  set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $::env(ROUTE_ADJUSTMENT)
  if {[info exists ::env(ROUTE_ADJUSTMENT_UPPER)]} {
    set_global_routing_layer_adjustment M6-[lindex $signal_layers end] $::env(ROUTE_ADJUSTMENT_UPPER)
  }
  if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set congestion_args {}
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion_args -allow_congestion
  }
  if {[catch {global_route -congestion_report_file $::out/reports/$report_name.rpt \
      -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) {*}$congestion_args} message]} {
    fail "global route ($report_name): $message"
  }
}

route_globally congestion_before_repair

# The repair reads the extracted parasitics, with the placement estimate
# for the nets that it changes. With the incremental global route running
# beside it, the router stopped on a signal net in a trial from the lane's
# global route (GRT-0183, heap underflow in the 3D maze), and on the lane's
# route the repair stopped building a net's tree from the global routes
# (RSZ-0074). So the level is routed globally in full, before the repair
# and again after it.
estimate_parasitics -placement
read_route_parasitics
# Slew and load first: the flow repaired them last at the tree stage, on
# the placement estimate, and the extracted route of the twelfth pass's
# top showed 2,140 slew and load misses (up to 896 ps against 320 ps) that
# went to sign-off unrepaired; one repair_design took them to 15 in 12 s
# (runs/thirteenth_pass.rst).
proc electrical_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set handle [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}
set misses_before [electrical_misses $out/reports/repair_electrical_before.rpt]
repair_design -slew_margin 10 -cap_margin 10
set misses_after [electrical_misses $out/reports/repair_electrical_after.rpt]
puts $report [format "%-12s %d slew and load misses before repair_design, %d after (both corners)" electrical \
  $misses_before $misses_after]
# setup, then hold, then setup once more for what the hold buffers cost.
# Setup is repaired by sizing, threshold swaps, pin swaps and cloning only:
# buffer removal and rebuffering estimate their nets from the global routes,
# which this stage does not have, and buffer removal stopped the stage there
# (a crash in grt::GlobalRouter::getPinGridPositions on the lane's route).
set setup_args {-setup -skip_crit_vt_swap -skip_buffer_removal -skip_buffering -repair_tns 100}
repair_timing {*}$setup_args
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_*}]
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 10}]
# REPAIR_HOLD_BUFFERS is the hold buffers' share of the level's instances,
# in percent. Should the repair reach it (RSZ-0060), the hold misses left
# are reported here and go on to sign-off as they stand.
set hold_buffers [expr {[info exists ::env(REPAIR_HOLD_BUFFERS)] ? $::env(REPAIR_HOLD_BUFFERS) : 2}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers} message]} {
  if {![string match *RSZ-0060* $message]} {
    fail "hold repair: $message"
  }
  puts $report [format "%-12s stopped at its limit of %s%% of the instances (RSZ-0060)" hold $hold_buffers]
  puts "Repair: hold repair stopped at its limit of $hold_buffers% of the instances (RSZ-0060)"
}
set_dont_use {HB*}
repair_timing {*}$setup_args

# only new and resized cells move in legalization
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne $master} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# repair_design buffers long wires where the wire runs, and over a
# hardened block that can be half the block's height from the nearest row
# (the top's lanes are 122 um tall); the legalizer's default reach of about
# 27 um left one such buffer unplaced (DPL-0036), so new cells may move up
# to 65 um vertically.
if {[catch {detailed_placement -max_displacement {30 65}} message]} {
  fail "legalization of the repaired cells: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set removed 0
dict for {name record} $before_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts $report "after        repair, changed nets on the placement estimate"
puts $report [slack_line setup slow max]
puts $report [slack_line hold fast min]
# guides for the changed nets from a new global route; every other net
# gets back the guides that its standing wires were routed in
route_globally congestion_route_repair
puts $report [format "%-12s %d added or resized, %d removed, %d nets routed again" cells \
  [llength $changed_insts] $removed [dict size $touched]]

# more rounds, timed on this stage's own global route
if {[info exists ::env(REPAIR_GLOBAL_ROUNDS)] && $::env(REPAIR_GLOBAL_ROUNDS) > 0} {
  source $flow/repair_rounds.tcl
}

# untouched nets' guides back, after the last round
set restored [restore_guides $route_guides $touched]
if {[info exists ::env(TRUNK_GUIDES)] && $::env(TRUNK_GUIDES)} {
  source $flow/trunk_guides.tcl
  dict for {name net} $touched {
    if {[string match trunk_center_* $name]} {
      redraw_trunk $net
    }
  }
}
puts $report [format "%-12s %d untouched nets keep the route's guides" guides $restored]
close $report
puts "Repair: [llength $changed_insts] cells added or resized, $removed removed, [dict size $touched] nets routed again"

set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $out/reports/check_placement_repair.rpt} message]} {
  fail "placement is not legal after the repair: $message"
}
# ROUTE_END_ITERATION bounds this route as it bounds the level's own.
set iteration_args {}
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set iteration_args [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
# REPAIR_ROUTE_TRIES bounds the routes that may stop on a pin without access
# (DRT-1231) before every signal wire is destroyed. A stopped route leaves
# its partial wires in the database, so each try starts from more
# violations than the one before; at 0 the route starts from the guides
# with every signal wire destroyed (runs/thirteenth_pass.rst).
set route_tries [expr {[info exists ::env(REPAIR_ROUTE_TRIES)] ? $::env(REPAIR_ROUTE_TRIES) : 6}]
if {![string is integer -strict $route_tries] || $route_tries < 0} {
  fail "REPAIR_ROUTE_TRIES must be a whole number, not $route_tries"
}
set route_args [list -output_drc $out/reports/route_repair_drc.rpt -verbose 1 {*}$iteration_args]
if {$route_tries > 0} {
  # The nets of the route's own violations lose their wires as well, since
  # a pin that such wires touch can be left without access when the level
  # is routed again around them (eco_route.tcl).
  set violation_nets [destroy_violation_nets $block $out/reports/route_drc.rpt]
  # and so do the nets of the cells beside the changed ones, whose pins the
  # router otherwise finds without access (eco_route.tcl)
  set neighbour_nets [destroy_neighbour_nets $block $changed_insts 0.3]
  set report [open $out/reports/repair_timing.txt a]
  puts $report [format "%-12s wires of %d nets in the route's violations destroyed" violations $violation_nets]
  puts $report [format "%-12s wires of %d nets of the cells within 0.3 um of a changed one destroyed" neighbours $neighbour_nets]
  close $report
  eco_detailed_route $block $route_tries {*}$route_args
} else {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Repair route: the wires of all $destroyed routed signal nets destroyed, routing in full from the guides"
  if {[catch {detailed_route {*}$route_args} message]} {
    fail "detailed route of the repaired level from its guides: $message"
  }
}
check_antennas -report_file $out/reports/route_repair_antennas.rpt
if {![design_is_routed -verbose]} {
  fail "nets are left unrouted after the repair"
}
write_db $out/8_repair.odb
