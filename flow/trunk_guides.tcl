# Trunk routes of the ingress word
#
# Global routing sent the lower trunks out of their own rows: 200 of the
# 1,024 center trunks ran about 250 um on M2 and M4 along the lanes' lower
# edge, where the routing cells that straddle the edge offer every layer,
# though M6 at their own heights stood nearly empty (runs/eleventh_pass.rst).
# Each center trunk's guides are therefore drawn again here: M6 along the
# driver's routing cell row from its first to its last pin column, one M7
# riser from that row to each load in another row, and a full stack at each
# pin. The rows hold no supply pad (flow/gpl_rxc_top.tcl), so the router
# finds M6 free along them.

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set layer_names {M1 M2 M3 M4 M5 M6 M7}
foreach name $layer_names {
  set trunk_layer($name) [$tech findLayer $name]
}

proc grid_index {values coordinate} {
  set low 0
  set high [expr {[llength $values] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $values $middle] <= $coordinate} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

proc grid_box {column_low row_low column_high row_high} {
  global grid_x grid_y block
  set die [$block getDieArea]
  set x_high [expr {$column_high + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$column_high + 1}]] : [$die xMax]}]
  set y_high [expr {$row_high + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$row_high + 1}]] : [$die yMax]}]
  return [odb::Rect x [lindex $grid_x $column_low] [lindex $grid_y $row_low] $x_high $y_high]
}

proc add_guide {net layer via_layer box {term 0}} {
  global trunk_layer
  set guide [odb::dbGuide_create $net $trunk_layer($layer) $trunk_layer($via_layer) $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# pin stack from M1 up to the given layer in one routing cell
proc add_stack {net column row top} {
  global layer_names
  set box [grid_box $column $row $column $row]
  set top_index [lsearch $layer_names $top]
  for {set index 0} {$index < $top_index} {incr index} {
    add_guide $net [lindex $layer_names $index] [lindex $layer_names [expr {$index + 1}]] $box [expr {$index == 0}]
  }
}

# guides of one center trunk net
proc redraw_trunk {net} {
  global grid_x grid_y
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [grid_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [grid_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver [list $column $row]
    } else {
      lappend loads [list $column $row]
    }
  }
  if {$driver eq {} || $loads eq {} || [llength [$net getBTerms]] > 0} {
    fail "trunk net [$net getName] has no driver or no load, or reaches a port"
  }
  lassign $driver driver_column trunk_row
  $net clearGuides

  set columns [list $driver_column]
  foreach load $loads {
    lappend columns [lindex $load 0]
  }
  set columns [lsort -integer $columns]
  add_stack $net $driver_column $trunk_row M6
  add_guide $net M6 M6 [grid_box [lindex $columns 0] $trunk_row [lindex $columns end] $trunk_row]

  foreach load $loads {
    lassign $load column row
    if {$row == $trunk_row} {
      add_stack $net $column $row M6
      continue
    }
    add_guide $net M6 M7 [grid_box $column $trunk_row $column $trunk_row]
    set low [expr {min($row, $trunk_row)}]
    set high [expr {max($row, $trunk_row)}]
    add_guide $net M7 M7 [grid_box $column $low $column $high]
    add_stack $net $column $row M7
  }
}
