# Flat timing of rxc_top with its lanes as netlists, one mode and corner a session (sta)

set passed 0
set failed 0

proc judge {name ok text} {
  global passed failed summary
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  puts $line
  puts $summary $line
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc finish {} {
  global passed failed summary
  set line "flat_timing: $passed passed, $failed failed"
  puts $line
  puts $summary $line
  close $summary
  exit [expr {$failed || !$passed ? 1 : 0}]
}

# Run a script with its messages caught, and hand them back. An error ends
# the capture first, or later output would vanish with it.
proc captured {script} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $script} message]} {
    set text [sta::redirect_string_end]
    error "$message\n$text"
  }
  return [sta::redirect_string_end]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc warnings {text} {
  return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

# inputs
set required {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LANE_NETLIST FLAT_TOP_NETLIST
  FLAT_LANE_SPEF FLAT_TOP_SPEF FLAT_REPORTS KIT_LIB_DIR PLATFORM_DIR}
set unset {}
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend unset $name
  }
}
if {[llength $unset]} {
  puts "FAIL inputs: unset [join $unset {, }]"
  puts "flat_timing: 0 passed, 1 failed"
  exit 1
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
puts $summary "flat timing of rxc_top, mode $mode, corner $corner"

set missing {}
foreach name {FLAT_SDC FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_LANE_SPEF FLAT_TOP_SPEF} {
  if {![file isfile $::env($name)]} {
    lappend missing $::env($name)
  }
}
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  lappend missing "corner $corner"
}
judge inputs [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists, parasitics and $::env(FLAT_SDC) found"}]
if {[llength $missing]} {
  finish
}

# Liberty of the corner. The kit puts timing groups on some output pins,
# which OpenSTA reports as 1212 and which is harmless.
set tag [dict get $tags $corner]
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_LIB_DIR)
set libraries {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib] 0]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
set faults {}
foreach library $libraries {
  if {$library eq "" || ![file isfile $library]} {
    lappend faults "missing [expr {$library eq "" ? "a $tag view in $kit" : $library}]"
    continue
  }
  if {[catch {captured {read_liberty $library}} text]} {
    lappend faults [lindex [split $text \n] 0]
    continue
  }
  foreach line [warnings $text] {
    if {![string match "Warning 1212:*" $line]} {
      lappend faults $line
    }
  }
}
judge libraries [expr {![llength $faults]}] \
  "[llength $libraries] files at $tag[expr {[llength $faults] ? ": [lrange $faults 0 4]" : ""}]"
if {[llength $faults]} {
  finish
}

# Link flat. The top's netlist instantiates module rxc_lane, which the
# lane's netlist defines, so no abstract takes part.
set faults {}
if {[catch {captured {
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design rxc_top
}} text]} {
  lappend faults [lindex [split $text \n] 0]
} else {
  set faults [warnings $text]
}
set lanes {}
if {![llength $faults]} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "rxc_lane"} {
      lappend lanes $cell
    }
  }
  if {![llength $lanes]} {
    lappend faults "no instance of rxc_lane in the top"
  }
}
judge link [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : \
  "rxc_top with lanes [join [names $lanes] {, }], [llength [get_cells -hierarchical *]] instances"}]
if {[llength $faults]} {
  finish
}

# Parasitics: the top's, then one copy of the lane's for each instance.
# The messages of each file are kept with the path that it was read under.
proc read_parasitics {} {
  global lanes
  set messages [list "" [captured {read_spef $::env(FLAT_TOP_SPEF)}]]
  foreach lane $lanes {
    set path [get_full_name $lane]
    lappend messages $path/ [captured {read_spef -path $path $::env(FLAT_LANE_SPEF)}]
  }
  return $messages
}

# A net named like its tie cell makes OpenSTA take the net's inner nodes
# (NET:1) for pins of that cell. Tie nets are constant, so only those
# warnings may stand.
proc tie_node {prefix line} {
  if {![regexp {^Warning 1652: .* pin (\S+):\d+ not found\.$} $line -> name]} {
    return 0
  }
  set cell [get_cells -quiet $prefix$name]
  return [expr {[llength $cell] == 1 && [regexp {^TIE(HI|LO)} [get_property $cell ref_name]]}]
}

set faults {}
set tie_nodes 0
if {[catch {read_parasitics} messages]} {
  lappend faults [lindex [split $messages \n] 0]
} else {
  foreach {prefix text} $messages {
    foreach line [warnings $text] {
      if {[tie_node $prefix $line]} {
        incr tie_nodes
      } else {
        lappend faults $line
      }
    }
  }
}
judge spef [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] faults: [lrange $faults 0 4]" : \
  "top and [llength $lanes] lane copies read, $tie_nodes inner nodes of tie nets passed over"}]
if {[llength $faults]} {
  finish
}

# Every driver with a load must be annotated. Unused macro outputs drive
# no net, and tie nets lose the nodes named above.
proc loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] > 1}]
}

set text [captured {report_parasitic_annotation -report_unannotated}]
set faults {}
set open_outputs 0
set tie_drivers 0
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
    continue
  }
  if {[string trim $line] eq "" || [string match "  *" $line]} {
    continue
  }
  if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    lappend faults "unparsed: $line"
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend faults "unknown driver $name"
  } elseif {$kind eq "unannotated" && ![loads $pin]} {
    incr open_outputs
  } elseif {$kind ne "unannotated" && [regexp {^TIE(HI|LO)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr tie_drivers
  } else {
    lappend faults "$kind $name"
  }
}
if {$kind eq ""} {
  lappend faults "no annotation report"
}
judge parasitics [expr {![llength $faults]}] [expr {[llength $faults] ? "[llength $faults] drivers: [lrange $faults 0 4]" : \
  "every loaded driver annotated; $open_outputs unloaded outputs and $tie_drivers tie drivers passed over"}]

# Constraints. The SDC's port budgets ask for the mean clock arrival, which
# needs the built tree, and a set_load after the SPEF is timed wrongly
# until the top's SPEF is read again.
set ::clock_tree_built 1
set faults {}
if {[catch {captured {read_sdc $::env(FLAT_SDC)}} text]} {
  lappend faults [lindex [split $text \n] 0]
} else {
  set faults [warnings $text]
}
judge sdc [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] messages: [lrange $faults 0 4]" : "$::env(FLAT_SDC) read clean"}]
if {[llength $faults]} {
  finish
}
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, which
# would leave every gated register untimed in shift mode. The case on
# scan_en moves to the scan flops' SE pins, and the gates' SE stays free,
# as it is timed with the gate open.
if {$mode eq "shift"} {
  set scan_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend scan_pins [get_pins [get_full_name $cell]/SE]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_pins
  judge scan_enable [expr {[llength $scan_pins] > 0}] \
    "case 1 moved from scan_en to the SE pins of [llength $scan_pins] scan flops"
}
captured {read_spef $::env(FLAT_TOP_SPEF)}

# slack. The two clocks have no common period, which OpenSTA notes on
# every report although their crossings are bounded by max delays.
suppress_msg 1010
proc ps {seconds} {
  return [expr {[sta::time_sta_ui $seconds]}]
}
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  judge $check [expr {$worst >= 0}] [format "worst %.1f ps, total %.1f ps" $worst $total]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${check}_paths.rpt
}

# Registers on the lane boundary. For each lane pin, the registers that
# launch into it and those that capture from it, in the top and in the
# lane. The clock pin is recognised by its fan-in, a clock's source.
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[names [get_property $clock sources]]
}
set port_registers {}
set memories {}
proc add_register {pin lane} {
  global port_registers memories
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    dict set memories [get_full_name $cell] 1
    return
  }
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin is_register_clock]} {
      dict set port_registers [get_full_name $clock_pin] $lane
    }
  }
}
set boundary {}
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  foreach pin [get_pins $lane_name/*] {
    set starts [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    set clocked 0
    foreach name [names $starts] {
      if {$name in $sources} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set ends [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
    foreach start $starts {
      if {[get_property $start is_register_clock]} {
        add_register $start $lane_name
      }
    }
    foreach end $ends {
      if {![get_property $end is_port]} {
        add_register $end $lane_name
      }
    }
    dict lappend boundary $lane_name $pin
  }
}

# Mean arrival of each clock over its registers, midway between early and
# late, as the port budgets count it; the same for the top's own registers
# and each lane's.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || [string is alpha $early] || [string is alpha $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
set lane_names [names $lanes]
set insertion [open $reports/insertion.txt w]
puts $insertion [format "%-10s %-10s %9s %12s %12s" clock registers count "mean (ps)" "vs top (ps)"]
set means {}
set arrivals {}
set unclocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set time [arrival $pin]
    set name [get_full_name $pin]
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    dict set arrivals $name [list $clock_name $time]
    set owner top
    regexp {^([^/]+)/} $name -> owner
    if {$owner ni $lane_names} {
      set owner top
    }
    dict lappend groups $owner $time
    dict lappend groups all $time
  }
  if {![dict exists $groups all]} {
    continue
  }
  dict for {owner times} $groups {
    dict set means $clock_name $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach owner [concat all top $lane_names] {
    if {![dict exists $means $clock_name $owner]} {
      continue
    }
    set mean [dict get $means $clock_name $owner]
    set offset [expr {[dict exists $means $clock_name top] ? [format %.1f [expr {$mean - [dict get $means $clock_name top]}]] : "-"}]
    puts $insertion [format "%-10s %-10s %9d %12.1f %12s" $clock_name $owner \
      [llength [dict get $groups $owner]] $mean $offset]
  }
}
close $insertion

# In shift mode OpenSTA passes no edge through a clock gate whose SE is held
# at 1, so the registers behind it would drop out of the slack unseen.
judge clock_arrival [expr {![llength $unclocked]}] [expr {[llength $unclocked] ? \
  "[llength $unclocked] registers without a clock arrival, so untimed: [lrange $unclocked 0 2]" : \
  "[dict size $arrivals] registers, each with a clock arrival"}]
set unclocked_ports {}

# The port-register rule: every register on a boundary path within 5% of
# its clock's period or 30 ps of the flat mean, whichever is tighter.
set registers [open $reports/port_registers.txt w]
puts $registers [format "%-7s %-10s %10s %10s %8s  %s" lane clock "arrival" "vs mean" limit register]
set worst 0.0
set outside {}
set judged 0
foreach {pin lane} [lsort -stride 2 -index 0 $port_registers] {
  if {![dict exists $arrivals $pin]} {
    lappend unclocked_ports $pin
    continue
  }
  lassign [dict get $arrivals $pin] clock_name time
  set period [get_property [get_clocks $clock_name] period]
  set limit [expr {min(0.05 * $period, 30.0)}]
  set offset [expr {$time - [dict get $means $clock_name all]}]
  puts $registers [format "%-7s %-10s %10.1f %10.1f %8.1f  %s" $lane $clock_name $time $offset $limit $pin]
  incr judged
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $limit} {
    lappend outside [format "%s %+.1f ps" $pin $offset]
  }
}
close $registers
set per_lane [lmap lane $lane_names {
  format "%s %d pins" $lane [expr {[dict exists $boundary $lane] ? [llength [dict get $boundary $lane]] : 0}]
}]
judge port_registers [expr {$judged > 0 && ![llength $outside] && ![llength $unclocked_ports]}] \
  [format "%d registers on boundary paths (%s), worst %+.1f ps from the mean, %d outside%s%s%s" \
    $judged [join $per_lane {, }] $worst [llength $outside] \
    [expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}] \
    [expr {[llength $unclocked_ports] ? ", [llength $unclocked_ports] without a clock arrival" : ""}] \
    [expr {[dict size $memories] ? ", [dict size $memories] macros on boundary paths not judged (the rule is for registers)" : ""}]]

# The worst paths across each lane's edge, with the clock arrival at both
# ends, late for setup and early for hold. Skew is launch less capture.
set crossing [open $reports/boundary_paths.txt w]
foreach lane $lane_names {
  if {![dict exists $boundary $lane]} {
    continue
  }
  foreach side {max min} {
    set ends [find_timing_paths -through [dict get $boundary $lane] -path_delay $side \
      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    puts $crossing "$lane, [expr {$side eq "max" ? "setup" : "hold"}], worst [llength $ends] paths"
    puts $crossing [format "  %9s %9s %9s %9s  %s" slack launch capture skew "startpoint -> endpoint"]
    # Path ends die with the next timing query, so they are read out first.
    set rows {}
    foreach end $ends {
      lappend rows [list [ps [$end slack]] [ps [$end target_clk_delay]] \
        [[[$end path] start_path] pin] [get_full_name [$end pin]]]
    }
    foreach row $rows {
      lassign $row slack capture start end_name
      set launch ""
      if {![get_property $start is_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
          if {[get_property $pin is_register_clock]} {
            set launch [get_property $pin arrival_${side}_rise]
          }
        }
      }
      set skew [expr {$launch eq "" ? "-" : [format %.1f [expr {$launch - $capture}]]}]
      set launch [expr {$launch eq "" ? "-" : [format %.1f $launch]}]
      puts $crossing [format "  %9.1f %9s %9.1f %9s  %s -> %s" $slack $launch $capture \
        $skew [get_full_name $start] $end_name]
    }
  }
}
close $crossing

finish
