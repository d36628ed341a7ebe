# Repair rounds on the stage's own global route (REPAIR_GLOBAL_ROUNDS)
#
# Sourced by route_repair.tcl once the changed nets have new guides. The
# first round timed the nets it changed on the placement estimate, which on
# the thirteenth pass's top read -56.0 ps where the same nets on the stage's
# global route read -498.0 ps (runs/fourteenth_pass.rst). Each round here
# times the changed nets on their global routes and every other net on the
# route's extraction, and repairs again.
#
# The global route of each round runs in a session of its own
# (repair_estimate.tcl). In this session, a global route after the repair
# and legalization left routes short of their pins (EST-0026) on about a
# thousand changed nets, and the incremental route left 259 unrouted, so
# the estimates read too kindly.

set rounds $::env(REPAIR_GLOBAL_ROUNDS)
if {![string is integer -strict $rounds] || $rounds < 0} {
  fail "REPAIR_GLOBAL_ROUNDS must be a whole number, not $rounds"
}

proc changed_parasitics {round touched} {
  set names $::out/repair_round_nets.txt
  set handle [open $names w]
  dict for {name net} $touched {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      puts $handle $name
    }
  }
  close $handle
  write_db $::out/repair_round.odb
  set ::env(ESTIMATE_DB) $::out/repair_round.odb
  set ::env(ESTIMATE_SPEF) $::out/repair_round.spef
  if {[catch {exec openroad -no_init -no_splash -exit $::flow/repair_estimate.tcl \
      > $::out/logs/repair_round_$round.log 2>@1} message]} {
    fail "round $round: global-route estimate (logs/repair_round_$round.log): $message"
  }
  file delete $::out/repair_round.odb
  foreach corner $::corners {
    set estimate $::out/repair_round_$corner.spef
    if {![file exists $estimate]} {
      fail "round $round: the estimate session wrote no $estimate"
    }
    if {[catch {exec python3 $::flow/merge_spef.py $::out/8_route.spef $estimate $names \
        $::out/repair_round_merged_$corner.spef} message]} {
      fail "round $round: merging the parasitics: $message"
    }
    puts $message
    file delete $estimate
  }
  # Cells that the round changes are estimated from their placement.
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::out/repair_round_merged_$corner.spef
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# Round 1 is the stage's own repair on the placement estimate, so the rounds
# here are 2 to rounds + 1, and the one after them reports only.
for {set round 2} {$round <= $rounds + 2} {incr round} {
  changed_parasitics $round $touched
  puts $report "round $round      changed nets on the stage's global route"
  puts $report [slack_line setup slow max]
  puts $report [slack_line hold fast min]
  set setup_miss [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
  set hold_miss [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < 0}]
  if {$round > $rounds + 1 || (!$setup_miss && !$hold_miss)} {
    break
  }

  set round_cells [snapshot]
  set round_pins [net_pins]
  repair_timing -setup -skip_crit_vt_swap -skip_buffer_removal -repair_tns 100
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_*}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers} message]} {
    if {![string match *RSZ-0060* $message]} {
      fail "round $round hold repair: $message"
    }
    puts $report [format "%-12s stopped at its limit of %s%% of the instances (RSZ-0060)" hold $hold_buffers]
  }
  set_dont_use {HB*}

  set round_changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name] || [lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend round_changed $inst
      lappend changed_insts $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[catch {detailed_placement -max_displacement {30 65}} message]} {
    fail "round $round: legalization of the repaired cells: $message"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set round_touched [dict create]
  foreach inst $round_changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set round_touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne $pins} {
      dict set round_touched $name [$block findNet $name]
    }
  }
  dict for {name net} $round_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched $name $net
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  puts $report [format "%-12s %d added or resized, %d nets routed again" \
    "round $round" [llength $round_changed] [dict size $round_touched]]
  puts "Repair round $round: [llength $round_changed] cells added or resized, [dict size $round_touched] nets routed again"
}
route_globally congestion_route_repair_rounds
set unguided 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts $report [format "%-12s %d changed nets without guides after the last global route" guides $unguided]
