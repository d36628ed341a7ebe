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

set hung {}
foreach iterm [macro_clock_pins $block] {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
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
  }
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

# tree on M5 with LVT buffers
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_OPTIONS)

# At the top a staging macro's clock pin lies far enough from the leaf
# buffer that the wire alone took 211 ps and 477 ps of slew, so there each
# macro pin gets a buffer of its own, placed at the pin and fed from the leaf.
set macro_buffers [expr {[info exists ::env(MACRO_CLOCK_BUFFERS)] && $::env(MACRO_CLOCK_BUFFERS)}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffered 0
foreach {iterm sink} $hung {
  set leaf [$sink getNet]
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

# timing repair on the tree
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100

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
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_*}]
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
