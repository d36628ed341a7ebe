# Top lanes, staging macros and pins
set channel $::env(CHANNEL_WIDTH)
set lane_pitch $::env(LANE_PITCH)
set lane_x $::env(LANE_X)
set lane_y $::env(LANE_Y)
set staging_x $::env(STAGING_X)
set center [expr {$die_width / 2.0}]

proc sorted_by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

# Lanes in one row, in the order of their instance names
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxc_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  fail "expected 4 lanes, found [llength $lanes]"
}
# CENTER_GAP widens the channel between the inner lanes, where the ingress
# and its rotation stand. Tried at 24 um with the lanes from x = 4 um, it
# took the global-route overflow from 952 to 729 but setup after the tree
# from -81.9 to -181.8 ps, so it is not set (runs/seventh_pass.rst).
set center_gap [expr {[info exists ::env(CENTER_GAP)] ? $::env(CENTER_GAP) : 0}]
proc lane_left {index} {
  global lane_x lane_pitch center_gap
  return [expr {$lane_x + $index * $lane_pitch + ($index >= 2 ? $center_gap : 0)}]
}
set index 0
foreach lane [sorted_by_name $lanes] {
  place_at $lane [lane_left $index] $lane_y R0
  incr index
}

# Each lane's staging macros stand under its out_ pins, flush with the
# south edge, with their pins toward the die center and a channel in front
# of each. Its staging instance is found by the lane's index in the name.
foreach lane [sorted_by_name $lanes] {
  regexp {(\d+)$} [$lane getName] -> number
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match "u_staging${number}.*" [$inst getName]]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 2} {
    fail "expected 2 staging macros under [$lane getName], found [llength $macros]"
  }
  lassign [$lane getLocation] lane_left
  set x [expr {$lane_left / double($dbu) + $staging_x}]
  set y $core_bottom
  foreach inst [sorted_by_name $macros] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$x + $width / 2 < $center} {
      place_at $inst $x $y MY
      lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
    } else {
      lappend channels [list $x $y [expr {$x + $channel}] [expr {$y + $height}]]
      place_at $inst [expr {$x + $channel}] $y R0
    }
    set x [expr {$x + $width + $channel}]
  }
}

# Pins on the long edges only. Ingress and its credits at the north center,
# each lane's scan inputs above it; egress at the south center, status and
# interrupts beside it, each lane's scan outputs below it.
# INGRESS_HALF_SPAN sets how far the ingress pins reach either side of the
# center, in um.
set ingress_half_span [expr {[info exists ::env(INGRESS_HALF_SPAN)] ? $::env(INGRESS_HALF_SPAN) : 110}]
set_io_pin_constraint -region top:[expr {int($center - $ingress_half_span)}]-[expr {int($center + $ingress_half_span)}] \
  -pin_names [get_ports {rx_* core_clk core_rst_n scan_en}]
set_io_pin_constraint -region bottom:[expr {int($center - 150)}]-[expr {int($center + 150)}] \
  -pin_names [get_ports {tx_* host_clk host_rst_n}]
set_io_pin_constraint -region bottom:[expr {int($center + 150)}]-[expr {int($center + 200)}] \
  -pin_names [get_ports {irq_* sts_*}]
for {set lane 0} {$lane < 4} {incr lane} {
  set left [expr {int([lane_left $lane] + 20)}]
  set names_in {}
  set names_out {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend names_in "scan_in\[[expr {8 * $lane + $chain}]\]"
    lappend names_out "scan_out\[[expr {8 * $lane + $chain}]\]"
  }
  set_io_pin_constraint -region top:$left-[expr {$left + 20}] -pin_names $names_in
  set_io_pin_constraint -region bottom:$left-[expr {$left + 20}] -pin_names $names_out
}
set_io_pin_constraint -region top:[expr {int($center + $ingress_half_span)}]-[expr {int($center + $ingress_half_span + 20)}] \
  -pin_names {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
set_io_pin_constraint -region bottom:[expr {int($center - 170)}]-[expr {int($center - 150)}] \
  -pin_names {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
