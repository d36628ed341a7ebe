# Change order B on the routed top: the cone of eco/change_b_cone.sv placed beside the arbiter
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
check_macros

# timing of the arbiter's paths
proc slack_of {args} {
  tee -quiet -variable text "report_checks -group_path_count 1 $args"
  if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    if {[regexp {No paths found} $text]} {
      return none
    }
    fail "no slack in the report for $args"
  }
  return $slack
}

proc arbiter_timing {label} {
  set pointer [get_cells {u_egress.u_arbiter.above_last*}]
  set lines {}
  lappend lines "ECO $label setup from pointer  [slack_of -path_delay max -scenes slow -from $pointer]"
  lappend lines "ECO $label setup to pointer    [slack_of -path_delay max -scenes slow -to [get_pins -of_objects $pointer -filter {direction == input}]]"
  lappend lines "ECO $label hold from pointer   [slack_of -path_delay min -scenes fast -from $pointer]"
  set added [get_cells -quiet {u_egress.above_mark* u_egress.high_water* u_egress.jump_last*}]
  if {[llength $added]} {
    lappend lines "ECO $label setup from new flops [slack_of -path_delay max -scenes slow -from $added]"
    lappend lines "ECO $label setup to new flops   [slack_of -path_delay max -scenes slow -to [get_pins -of_objects $added -filter {direction == input}]]"
    lappend lines "ECO $label hold to new flops    [slack_of -path_delay min -scenes fast -to [get_pins -of_objects $added -filter {direction == input}]]"
  }
  report_checks -path_delay max -scenes slow -from $pointer -fields {slew cap fanout} > $::out/reports/eco_${label}_pointer.rpt
  foreach line $lines {
    puts $line
  }
  return $lines
}

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set sdc_file $::env(SDC_FILE)
source $flow/timing.tcl
set_propagated_clock [all_clocks]
set timing_before [arbiter_timing before]

# registers by their RTL names, the mapping suffix dropped
set registers [dict create]
set placed_before [dict create]
set start_instances 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr start_instances
  dict set placed_before $name [$inst getLocation]
  if {[regexp {^(SDFH|DFFH)} $master]} {
    dict set registers [regsub {\$.*$} [string map {\\ ""} $name] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Nets whose pins change lose their wires before the incremental route.
set changed_nets [dict create]
proc changed {net} {
  dict set ::changed_nets [$net getName] $net
}

proc move_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    changed $old
    $iterm disconnect
  }
  $iterm connect $net
  changed $net
}

# Routing settings of the flow, for the incremental global route
set signal_layers $::env(SIGNAL_LAYERS)
set bottom [lindex $signal_layers 0]
set top [lindex $signal_layers end]
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment $bottom-$top 0.2
set_global_routing_layer_adjustment M6-$top 0.0
remove_fillers
global_route -start_incremental -allow_congestion

# Cone inputs. Bits 6 to 2 of each lane's published count are the nodes of
# the netlist's own Gray to binary chain, which holds them inverted: bit 6 is
# the top synchronizer's inverted output and bit i the XNOR of the next bit
# with synchronizer i.
set ports [dict create]
set pointer_flop [register u_egress.u_arbiter.above_last\[1\]]
set clock_net [pin_net $pointer_flop CLK]
set scan_enable_net [pin_net $pointer_flop SE]
dict set ports host_clk $clock_net
# The cone is egress logic, so it takes the egress's own reset flop.
dict set ports host_reset [pin_net [register host_egress_reset_n] QN]
for {set lane 0} {$lane < 4} {incr lane} {
  set chain [pin_net [register u_staging$lane.u_published_sync.g_bit\[6\].u_sync.q] QN]
  for {set bit 6} {$bit >= 2} {incr bit -1} {
    if {$bit < 6} {
      set gray [pin_net [register u_staging$lane.u_published_sync.g_bit\[$bit\].u_sync.q] QN]
      set next NULL
      foreach iterm [$chain getITerms] {
        set inst [$iterm getInst]
        if {![string match XNOR2* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} {
          continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            lappend inputs [$other getNet]
          }
        }
        if {[lsearch $inputs $gray] >= 0} {
          set next [pin_net $inst Y]
        }
      }
      if {$next eq "NULL"} {
        fail "lane $lane: no XNOR of published bit $bit in the Gray to binary chain"
      }
      set chain $next
    }
    set index [expr {5 * $lane + $bit - 2}]
    dict set ports published_seen_n\[$index\] $chain
    dict set ports records_read_n\[$index\] [pin_net [register u_staging$lane.records_read\[$bit\]] QN]
  }
}
dict set ports execute_n [pin_net [register u_mailbox.execute] QN]
dict set ports copy_write_n [pin_net [register u_mailbox.copy_write] QN]
dict set ports copy_host_n [pin_net [register u_mailbox.copy_host] QN]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set ports register_index_n\[$bit\] [pin_net [register register_index\[$bit\]] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ports register_data_n\[$bit\] [pin_net [register register_data\[[expr {$bit + 4}]\]] QN]
}
dict set ports granted [pin_net [register tx_valid] D]

# Cone outputs. The pointer's inverted outputs feed the grant logic through
# start_n, except the scan inputs, which stay on the chain.
for {set bit 1} {$bit <= 4} {incr bit} {
  set flop [register u_egress.u_arbiter.above_last\[$bit\]]
  set pointer_net [pin_net $flop QN]
  dict set ports above_last_n\[$bit\] $pointer_net
  set start_net [odb::dbNet_create $block eco_b_start_n_$bit]
  dict set ports start_n\[$bit\] $start_net
  foreach iterm [$pointer_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    move_iterm $iterm $start_net
  }

  dict set ports pointer_next\[$bit\] [pin_net $flop D]
  set pointer_d [odb::dbNet_create $block eco_b_pointer_d_$bit]
  dict set ports pointer_d\[$bit\] $pointer_d
  move_iterm [$flop findITerm D] $pointer_d
}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [register response_value\[[expr {$bit + 4}]\]]
  dict set ports response_next\[$bit\] [pin_net $flop D]
  set response_d [odb::dbNet_create $block eco_b_response_d_$bit]
  dict set ports response_d\[$bit\] $response_d
  move_iterm [$flop findITerm D] $response_d
}

# Cone cells. Its flops become scan flops (SDFHx1 has only QN as well) and
# take the RTL's names under u_egress; other cells and nets get eco_b_.
set handle [open $::env(ECO_CONE)]
set text [read $handle]
close $handle
set x [lindex [$pointer_flop getLocation] 0]
set y [lindex [$pointer_flop getLocation] 1]
set added {}
set added_flops {}
foreach {- master_name name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
  set name [string trimleft $name \\]
  if {[string match DFFHQN* $master_name]} {
    set master_name SDFHx1_ASAP7_75t_L
    # with its brackets escaped, as every name from the netlist has them;
    # with plain ones the SPEF named pins that its reader did not find
    set inst_name u_egress.[string map {[ \\[ ] \\]} $name]
  } else {
    set inst_name eco_b_[string trim $name _]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    fail "could not create $inst_name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  if {$master_name eq "SDFHx1_ASAP7_75t_L"} {
    lappend added_flops $inst
  }
  foreach {- pin net_name} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)} $body] {
    set net_name [string trimleft $net_name \\]
    if {[dict exists $ports $net_name]} {
      set net [dict get $ports $net_name]
    } else {
      set eco_name eco_b_[regsub -all {[^A-Za-z0-9]+} [string trim $net_name _] _]
      set net [$block findNet $eco_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $eco_name]
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $iterm connect $net
    changed $net
  }
}
puts "ECO cells added [llength $added], flops [llength $added_flops]"

# The new flops go on the host_clk chain right after the pointer's bit 1,
# with its scan enable. Each SDFHx1 inverts, which the chain listing of the
# scan check must follow.
set pointer_net [pin_net $pointer_flop QN]
set chain_next {}
foreach iterm [$pointer_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  fail "the pointer's bit 1 feeds [llength $chain_next] scan inputs, not one"
}
set previous $pointer_net
foreach flop $added_flops {
  move_iterm [$flop findITerm SI] $previous
  move_iterm [$flop findITerm SE] $scan_enable_net
  set previous [pin_net $flop QN]
}
move_iterm [lindex $chain_next 0] $previous
changed $clock_net
puts "ECO scan: [llength $added_flops] flops after [$pointer_flop getName], before [[[lindex $chain_next 0] getInst] getName]"

# Only the new cells may move in legalization.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set spread 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
  set spread [expr {max($spread, $distance)}]
}
puts "ECO cells moved $moved of $start_instances, new cells within [format %.1f $spread] um of the pointer"
puts "ECO budget [expr {[llength $added] + $moved}] of [expr {$start_instances / 50}] (2% of $start_instances instances)"

set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $out/reports/eco_placement.rpt} message]} {
  fail "placement is not legal after the ECO: $message"
}

# incremental route of the changed nets
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted [dict size $changed_nets]"
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt
write_db $out/eco_grt.odb

# The top's own detailed route is bounded and leaves violations over its
# global route's overflow (design review, finding L4), and a route run to
# no violation here would have to mend all of them, so this route gets one
# pass by default (ECO_ROUTE_ITERATIONS). The violations it leaves are
# faults in the ECO top's GDS, listed as misses.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 1}]
source $flow/eco_route.tcl
eco_detailed_route $block 4 -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter $iterations -verbose 1
if {![design_is_routed -verbose]} {
  puts "ECO-WARNING: nets are left unrouted"
}

# views
write_db $out/eco.odb
write_def $out/eco.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
set timing_after [arbiter_timing after]
set report [open $out/reports/eco_timing.txt w]
puts $report [join [concat $timing_before $timing_after] \n]
close $report
