# Clock tree stage
# Blocks' clock pins are balanced to the midpoint of their registers'
# insertion delays (see mean_insertion_view in setup.tcl).
set ::block_insertion_mean 1
source $::env(FLOW_DIR)/setup.tcl
read_db $out/5_place.odb
set block [ord::get_db_block]
check_macros
source $flow/parasitics.tcl
source $flow/timing.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# a straight run of repeaters from one point to another (dbu), the last one
# at the far end; returns the net that the last one drives
proc clock_segment {block master name from to spacing input} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / double($spacing))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set inst [odb::dbInst_create $block $master ${name}_$step]
    set output [odb::dbNet_create $block ${name}_${step}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$from_x + ($to_x - $from_x) * $step / $steps}] \
      [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    $inst setPlacementStatus PLACED
    incr ::clock_repeaters
    set net $output
  }
  return $net
}
set ::clock_repeaters 0

# Macro clock pins leave the tree builder, which would put them on a macro
# tree of their own that runs well ahead of the flops. Each is hung after the
# tree on the leaf net of the nearest flop that shares its clock net.
proc macro_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm wclk] [$inst findITerm rclk]
    }
  }
  return $pins
}

# the clock pin, on clock_net, of a block that drives a data input of macro
proc block_feeding {macro clock_net} {
  foreach input [$macro getITerms] {
    set net [$input getNet]
    if {[$input getIoType] ne "INPUT" || $net eq "NULL" || $net eq $clock_net} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT" || ![[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      foreach pin [$clock_net getITerms] {
        if {[$pin getInst] eq [$driver getInst]} {
          return $pin
        }
      }
    }
  }
  return ""
}

# MACRO_CLOCK_LEAF=nearest hangs a macro pin on the leaf whose buffer stands
# nearest to it, among the leaves of the flops within MACRO_LEAF_RADIUS um.
# The tree builder put the flop nearest to u_staging0's macros on a leaf
# whose buffer stood about 280 um from them, and that wire broke the clock
# slew limit at the flop (runs/twelfth_pass.rst).
set leaf_choice [expr {[info exists ::env(MACRO_CLOCK_LEAF)] ? $::env(MACRO_CLOCK_LEAF) : "flop"}]
set leaf_radius [expr {[info exists ::env(MACRO_LEAF_RADIUS)] ? round($::env(MACRO_LEAF_RADIUS) * [$block getDbUnitsPerMicron]) : 0}]
set nearby_flops [dict create]

set hung {}
foreach iterm [macro_clock_pins $block] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  set nearby {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
    if {$distance < $leaf_radius} {
      lappend nearby [$inst findITerm CLK]
    }
  }
  dict set nearby_flops $iterm $nearby
  if {$nearest eq ""} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: no flop shares its clock net [$net getName]"
  }

  # A macro whose data inputs come straight from a hardened block's outputs
  # is clocked with that block instead: its pin joins the block's clock pin
  # on the tree, so that the block's early output registers meet its hold.
  set feeder [block_feeding [$iterm getInst] $net]
  $iterm disconnect
  lappend hung $iterm [expr {$feeder ne "" ? $feeder : [$nearest findITerm CLK]}]
}
puts "Clock tree: [expr {[llength $hung] / 2}] macro clock pins held out of the tree"

# Lane clock pins (LANE_CLOCK_TREE) leave the tree builder as well. Balanced
# against the midpoint of a lane's insertion, they pulled every register of
# the top 370 ps later behind a chain of delay buffers and set the lanes 160
# ps apart. They get a symmetric tree of their own from the port instead,
# built after the main tree (runs/sixth_pass.rst).
set lane_pins {}
if {[info exists ::env(LANE_CLOCK_TREE)] && $::env(LANE_CLOCK_TREE)} {
  set clock_port [$block findBTerm core_clk]
  set clock_net [$clock_port getNet]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && ![string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
      lappend lane_pins $iterm
    }
  }
  foreach iterm $lane_pins {
    $iterm disconnect
  }
  puts "Clock tree: [llength $lane_pins] lane clock pins held out of the tree"
}

# free and gated flops, told apart before the tree hides the gates
set gated_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    dict set gated_flops [string map {\\ {}} [$inst getName]] 1
  }
}

# Clock taps (CLOCK_TAPS). On the top the tree builder's own H-tree put
# repeaters into some of its long branches only, and registers 600 um apart
# in one band arrived 276 ps apart. The top's registers sit in the north and
# south bands, so each band gets a binary tree of repeaters of its own from
# a root in the center channel, ending in equally spaced taps, and every
# register and clock gate is moved to its nearest tap. The builder then
# makes only the local trees under the taps and behind the gates.
set clock_nets {}
set tap_nets {}
if {[info exists ::env(CLOCK_TAPS)]} {
  lassign $::env(CLOCK_TAPS) taps north_y south_y
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set spacing [expr {round($::env(CLOCK_TAP_SPACING) * $dbu)}]
  set core [$block getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set north [expr {round($north_y * $dbu)}]
  set south [expr {round($south_y * $dbu)}]
  set middle [expr {($north + $south) / 2}]
  set clock_port [$block findBTerm core_clk]
  set clock_net [$clock_port getNet]
  set port_x [[$clock_port getBBox] xMin]

  set feed [clock_segment $block $tap_master clkbuf_taps_feed [list $port_x $north] [list $center $north] $spacing $clock_net]
  set root [clock_segment $block $tap_master clkbuf_taps_down [list $center $north] [list $center $middle] $spacing $feed]
  set tap_points {}
  foreach band {north south} band_y [list $north $south] {
    set band_root [clock_segment $block $tap_master clkbuf_taps_$band [list $center $middle] [list $center $band_y] $spacing $root]
    set level [list [list $center $band_root]]
    set half [expr {([$core xMax] - [$core xMin]) / 2}]
    set depth 0
    while {[llength $level] < $taps} {
      incr depth
      set next {}
      foreach node $level {
        lassign $node x net
        foreach side {-1 1} name {w e} {
          set child_x [expr {$x + $side * $half / 2}]
          set child [clock_segment $block $tap_master clkbuf_taps_${band}_${depth}_[llength $next] \
            [list $x $band_y] [list $child_x $band_y] $spacing $net]
          lappend next [list $child_x $child]
        }
      }
      set level $next
      set half [expr {$half / 2}]
    }
    foreach node $level {
      lassign $node x net
      lappend tap_points [list $x $band_y $net]
      lappend tap_nets $net
    }
  }

  # registers and gates to their nearest tap
  set moved 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clkbuf_taps_* [$inst getName]] || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach point $tap_points {
      lassign $point tap_x tap_y net
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  puts "Clock taps: $::clock_repeaters repeaters, [llength $tap_nets] taps, $moved sinks moved"

  # the builder makes trees only for the nets it is given
  foreach net $tap_nets {
    lappend clock_nets [$net getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend clock_nets [[[$block findBTerm host_clk] getNet] getName]
  detailed_placement
}

# tree on M5 with LVT buffers
set_wire_rc -clock -layer M5
# The builder looks each name up as it stands, escapes and all.
set net_args [expr {[llength $clock_nets] ? [list -clk_nets [join $clock_nets " "]] : {}}]
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets {*}$net_args {*}$::env(CTS_OPTIONS)

# The builder's sink clusters can reach far: on the top it put a
# synchronizer flop on a host_clk leaf whose buffer stood 196 um away, and
# its clock slew failed (runs/twelfth_pass.rst). CLOCK_FAR_SINK moves each
# flop that lies more than that many um from its leaf buffer to the nearest
# leaf of the same tree, one whose buffer is at most half as far.
if {[info exists ::env(CLOCK_FAR_SINK)]} {
  set far_limit [expr {round($::env(CLOCK_FAR_SINK) * [$block getDbUnitsPerMicron])}]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict lappend leaves $root [list $net {*}[[$driver getInst] getLocation]]
      }
    }
  }
  set moved 0
  dict for {root members} $leaves {
    foreach member $members {
      lassign $member net dx dy
      foreach sink [$net getITerms] {
        if {[$sink getIoType] ne "INPUT" || ![string match SDF* [[[$sink getInst] getMaster] getName]]} {
          continue
        }
        lassign [[$sink getInst] getLocation] sx sy
        set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$distance <= $far_limit} {
          continue
        }
        set best_net ""
        set best $distance
        foreach other $members {
          lassign $other other_net ox oy
          set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$other_distance < $best} {
            set best_net $other_net
            set best $other_distance
          }
        }
        if {$best_net ne "" && 2 * $best <= $distance} {
          $sink disconnect
          $sink connect $best_net
          incr moved
        }
      }
    }
  }
  puts "Clock tree: $moved flops moved to a nearer leaf (CLOCK_FAR_SINK $::env(CLOCK_FAR_SINK) um)"
}

# lane tree: from the port to one tap midway between the lanes' pins, to
# one tap midway between each pair, to the pins, with a repeater every
# LANE_CLOCK_SPACING um on each segment so that the three branches match
if {[llength $lane_pins]} {
  set lane_master [[ord::get_db] findMaster $::env(LANE_CLOCK_BUFFER)]
  set spacing [expr {round($::env(LANE_CLOCK_SPACING) * [$block getDbUnitsPerMicron])}]
  set xs {}
  foreach iterm $lane_pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs [list $x $iterm]
  }
  set xs [lsort -integer -index 0 $xs]
  if {[llength $xs] != 4} {
    fail "lane clock tree: expected four lane clock pins, found [llength $xs]"
  }
  set tap_y [expr {$y + 2160}]
  set port_x [[$clock_port getBBox] xMin]
  set center [expr {([lindex $xs 0 0] + [lindex $xs 3 0]) / 2}]
  set root_net [clock_segment $block $lane_master clkbuf_lanes_root [list $port_x $tap_y] [list $center $tap_y] $spacing $clock_net]
  foreach pair {{0 1} {2 3}} side {west east} {
    lassign $pair first second
    set x [expr {([lindex $xs $first 0] + [lindex $xs $second 0]) / 2}]
    set pair_net [clock_segment $block $lane_master clkbuf_lanes_$side [list $center $tap_y] [list $x $tap_y] $spacing $root_net]
    foreach index $pair end {low high} {
      set pin_x [lindex $xs $index 0]
      set pin_net [clock_segment $block $lane_master clkbuf_lanes_${side}_$end [list $x $tap_y] [list $pin_x $tap_y] $spacing $pair_net]
      [lindex $xs $index 1] connect $pin_net
    }
  }
  puts "Lane clock tree: $::clock_repeaters repeaters"
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach item $xs {
    set iterm [lindex $item 1]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "Lane clock tree: %s %.1f ps, slew %.1f ps" [[$iterm getInst] getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

# At the top a staging macro's clock pin lies far enough from the leaf
# buffer that the wire alone took 211 ps and 477 ps of slew, so there each
# macro pin gets a buffer of its own, placed at the pin and fed from the leaf.
set macro_buffers [expr {[info exists ::env(MACRO_CLOCK_BUFFERS)] && $::env(MACRO_CLOCK_BUFFERS) in {1 parent}}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffered 0

# MACRO_CLOCK_BUFFERS=parent feeds each macro buffer from the net above the
# leaf buffer. In the lane the two 25 fF clock pins of a macro slowed the
# shared leaf by 45 ps at FF, which made the macro and every flop on that
# leaf late, and their hold repair took about 700 buffers. A leaf driven by
# a clock gate is kept, so that no macro pin passes its gate.
proc leaf_parent {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $leaf
    }
    set parent [[$driver findITerm A] getNet]
    return [expr {$parent eq "NULL" ? $leaf : $parent}]
  }
  return $leaf
}

proc nearest_leaf {iterm candidates} {
  lassign [$iterm getAvgXY] found x y
  set leaf ""
  set best 0
  foreach clock_pin $candidates {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$leaf eq "" || $distance < $best} {
      set leaf $net
      set best $distance
    }
  }
  return $leaf
}

foreach {iterm sink} $hung {
  set leaf [$sink getNet]
  if {$leaf_choice eq "nearest" && ![[[$sink getInst] getMaster] isBlock]} {
    set nearest [nearest_leaf $iterm [dict get $nearby_flops $iterm]]
    if {$nearest ne ""} {
      set leaf $nearest
    }
  }
  if {$macro_buffers && $::env(MACRO_CLOCK_BUFFERS) eq "parent"} {
    set leaf [leaf_parent $leaf]
  }
  if {!$macro_buffers} {
    $iterm connect $leaf
    continue
  }
  set name clkbuf_macro_[incr buffered]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
if {$buffered} {
  puts "Clock tree: $buffered macro clock buffers"
  detailed_placement
}

# Taps, then gates, are brought to a common arrival at the slow corner: a
# chain of buffers ahead of each tap whose registers arrive before the
# latest tap's, and ahead of each gate whose registers arrive before its
# tap's free registers.
proc sink_arrivals {net through_gates} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
      }
    } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend arrivals {*}[sink_arrivals [$output getNet] $through_gates]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc delay_pin {block iterm count} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkdelay_[incr ::clock_delays]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

set ::clock_delays 0
if {[llength $tap_nets]} {
  set step $::env(CLOCK_DELAY_STEP)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set tap_means {}
  foreach net $tap_nets {
    set arrivals [sink_arrivals $net 0]
    if {![llength $arrivals]} {
      set arrivals [sink_arrivals $net 1]
    }
    lappend tap_means [expr {[llength $arrivals] ? [mean $arrivals] : ""}]
  }
  set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not -exact $tap_means ""]]
  foreach net $tap_nets tap_mean $tap_means {
    if {$tap_mean eq ""} {
      puts "Clock taps: [$net getName] has no registers"
      continue
    }
    set count [expr {int(round(($latest - $tap_mean) / $step))}]
    if {$count > 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      delay_pin $block [$driver findITerm A] $count
    }
    puts [format "Clock taps: %s %.1f ps, %d delay buffers" [$net getName] $tap_mean [expr {max(0, $count)}]]
  }
  estimate_parasitics -placement
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set clock_input [$inst findITerm CLK]
    set gate_mean [mean [sink_arrivals $gclk 0]]
    set tap_net [$clock_input getNet]
    while {1} {
      set free [sink_arrivals $tap_net 0]
      if {[llength $free]} {
        break
      }
      set driver ""
      foreach iterm [$tap_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        break
      }
      set tap_net [[$driver findITerm A] getNet]
    }
    set count [expr {int(round(([mean $free] - $gate_mean) / $step))}]
    if {[llength $free] && $count > 0} {
      delay_pin $block $clock_input $count
      incr gates
    }
  }
  puts "Clock taps: $::clock_delays delay buffers, $gates gates delayed"
  detailed_placement
}

# The builder delays the free registers' branch by a chain of buffers to
# meet the clock gates' branches, and can overshoot: the gated flops then
# run ahead of the free ones, and every gate's enable loses that lead too.
# The chain is shortened one buffer at a time while the free flops arrive
# later than the gated ones by more than half a buffer's delay.
proc mean_arrivals {gated_flops} {
  set sum {0 0.0 1 0.0}
  set count {0 0 1 0}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![string match SDF* [get_property $inst ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set gated [dict exists $gated_flops [get_full_name $inst]]
    dict set sum $gated [expr {[dict get $sum $gated] + $arrival}]
    dict incr count $gated
  }
  return [list [expr {[dict get $sum 0] / max(1, [dict get $count 0])}] \
    [expr {[dict get $sum 1] / max(1, [dict get $count 1])}]]
}

proc remove_clock_buffer {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set root_buffer [$block findInst clkbuf_regs_0_core_clk]
if {$root_buffer ne "NULL"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set step 0.0
  while {1} {
    set driver {}
    foreach iterm [[[$root_buffer findITerm A] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    lassign [mean_arrivals $gated_flops] free gated
    puts [format "Clock balance: free flops %.1f ps, gated flops %.1f ps" $free $gated]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      break
    }
    set step [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] -
      [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    if {$free - $gated <= $step / 2} {
      break
    }
    puts "Clock balance: removing [$driver getName], [format %.1f $step] ps"
    set removed [$driver getName]
    remove_clock_buffer $block $driver
    if {[$block findInst $removed] ne "NULL"} {
      fail "clock buffer $removed was not removed"
    }
    estimate_parasitics -placement
  }
}

# Port budgets follow the tree, so the SDC is read again with the tree built.
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# PORT_CLOCK_LIFT moves the flops that capture an input port within two
# cells onto a leaf buffer of their own, fed two levels higher in the tree,
# when their clock arrives more than that many ps after the flops' mean at
# FF. Input hold counts from that mean, and in the lane the in_data flops
# under the north branch arrived 42 ps after it, which cost about five hold
# buffers a bit (runs/sixth_pass_lane.rst).
if {[info exists ::env(PORT_CLOCK_LIFT)]} {
  set lift $::env(PORT_CLOCK_LIFT)
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [$pin instance] ref_name]]} {
      set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  set mean [expr {$sum / max(1, $count)}]

  set captures {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
        [$bterm getName] in {core_clk scan_en} || [string match scan_in* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set captures [$inst getName] $inst
            }
          } elseif {$level < 2 && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }

  set groups {}
  dict for {name inst} $captures {
    set arrival [get_property [get_pins [string map {\\ {}} $name]/CLK] arrival_min_rise]
    if {$arrival > $mean + $lift} {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set lifted 0
  set leaves 0
  dict for {leaf_name insts} $groups {
    set leaf [$block findNet $leaf_name]
    set source [leaf_parent [leaf_parent $leaf]]
    if {$source eq $leaf} {
      continue
    }
    set name clkbuf_port_[incr leaves]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set sx 0
    set sy 0
    foreach inst $insts {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $net
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
      incr lifted
    }
    $buffer setLocation [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "Clock tree: %d of %d port flops later than the mean %.1f ps by %s ps moved to %d leaves" \
    $lifted [dict size $captures] $mean $lift $leaves]
  if {$leaves} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# timing repair on the tree
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# While nets are held (below), no pin swaps and no clones, as in flow/dpl.tcl.
set held_args {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    set held_args {-skip_pin_swap -skip_gate_cloning}
    break
  }
}
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100 {*}$held_args

# A level's placement hook may hold nets through placement and the tree's
# setup repair (the top's word trunks, flow/gpl_rxc_top.tcl), since the
# placement estimate takes the mean resistance of all signal layers and
# would buffer them again into the rows along their way. Hold repair puts
# its buffers at their loads, so they are released for it and every later
# stage.
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "Clock tree: $released held nets released for hold repair"

# The hold margin covers the few ps that a block loses once it is timed flat
# with the level above. The delay cells are freed for this repair alone.
# HOLD_CELLS names them; the top frees the longer ones too, since its input
# ports' hold took four HB1xp67 a bit at the die center's north band
# (runs/eighteenth_pass.rst).
set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : "HB1xp67"}]
foreach cell $hold_cells {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use {HB*}
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $out/reports/check_placement_cts.rpt} message]} {
  fail "placement is not legal after the tree: $message"
}
global_connect

# reports
estimate_parasitics -placement
set report [open $out/reports/cts_timing.txt w]
puts $report [slack_line setup slow max]
puts $report [slack_line hold fast min]
close $report
report_clock_skew > $out/reports/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 > $out/reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/reports/cts_hold_paths.rpt
tee -file $out/reports/cts_area.txt "report_design_area"
write_db $out/6_cts.odb
