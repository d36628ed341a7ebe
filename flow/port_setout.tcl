# Port registers of the lane, set out at their pins before global placement
#
# Not sourced by the flow: tried as the lane's placement hook
# (flow/gpl_rxc_lane.tcl) in a build folder of its own, where it brought
# every output inside its budget but made out_valid later and hold at the
# global route worse (runs/seventh_pass.rst).
#
# The plan has the lane launch each output from a flop at its pin and
# capture each input in one (Constraints, lane budgets), so that the top's
# side of a boundary path gets its 300 ps. Left to the placer, the output
# registers stood 100 to 150 um inside the lane, toward the logic that loads
# them, and the lane's view gave out_valid 644 ps from clock to output, the
# top's worst setup path into the staging register files
# (runs/sixth_pass.rst). Each register that drives an output pin within two
# cells (the inverter of its QN output and at most one buffer), with those
# cells, and each register that alone loads an input pin, is set out in the
# rows nearest its pin, cycling over PORT_ROWS rows so that neighbours do not
# overlap, held there through global placement and released for
# legalization. Scan, clock and reset ports are left out, and so is any
# port whose nearest free row site is more than PORT_REACH um from the pin
# (the pins over the north register files).
set port_rows [expr {[info exists ::env(PORT_ROWS)] ? $::env(PORT_ROWS) : 4}]
set port_reach [expr {[info exists ::env(PORT_REACH)] ? $::env(PORT_REACH) : 15.0}]
set row_height 0.27
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

# rows by height, each with its x extents and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# the rows that can hold the span of the given width nearest to (x, y),
# nearest first, each with the x where the span starts in it; a row that
# does not reach x takes the span at its nearer end
proc rows_near {x width y} {
  global rows
  set found {}
  foreach row $rows {
    lassign $row row_y row_left row_right orient
    if {$row_right - $row_left < $width} {
      continue
    }
    set start [expr {min(max($x, $row_left), $row_right - $width)}]
    lappend found [list [expr {abs($row_y - $y) + abs($start - $x)}] $row_y $orient $start]
  }
  set by_distance [lsort -real -index 0 $found]
  set unique {}
  set seen {}
  foreach entry $by_distance {
    if {[lindex $entry 1] ni $seen} {
      lappend seen [lindex $entry 1]
      lappend unique $entry
    }
  }
  return $unique
}

# the cells between an output pin and its register, pin first
proc output_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    if {[is_register $driver]} {
      return $cells
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# the register that alone loads an input pin
proc input_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  set iterm [lindex $loads 0]
  set inst [$iterm getInst]
  if {![is_register $inst] || [[$iterm getMTerm] getName] ne "D"} {
    return {}
  }
  return [list $inst]
}

set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(core_clk|rst_n|scan_)} $name]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend ports [list $pin_x $pin_y $name $bterm]
}

set held_entries {}
set set_out 0
set left_free {}
set slot [dict create]
foreach port [lsort -real -index 0 $ports] {
  lassign $port pin_x pin_y name bterm
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_cells $bterm]
  } else {
    set cells [input_cells $bterm]
  }
  if {![llength $cells]} {
    lappend left_free $name
    continue
  }
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu) + 0.108}]
  }
  set x [expr {$pin_x - $width / 2}]
  set near [rows_near $x $width $pin_y]
  if {![llength $near] || [lindex $near 0 0] > $port_reach} {
    lappend left_free $name
    continue
  }
  # the next of the pin side's nearest rows, so that neighbours alternate
  set side [expr {$pin_y > [lindex $near 0 1] ? "north" : "south"}]
  set index [expr {[dict exists $slot $side] ? [dict get $slot $side] : 0}]
  dict set slot $side [expr {$index + 1}]
  set choice [lindex $near [expr {min($index % $port_rows, [llength $near] - 1)}]]
  lassign $choice distance row_y orient x
  set y_dbu [expr {round($row_y * $dbu)}]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] $y_dbu
    $inst setPlacementStatus FIRM
    lappend held_entries $inst
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 0.108}]
  }
  incr set_out
}
puts "Placement: $set_out port registers set out at their pins, [llength $left_free] ports left to the placer"
puts "Placement: left to the placer: [lsort -dictionary $left_free]"
