# Holding buffers of the top, set out by rows of registers above their lanes
#
# Each lane's holding buffer stores eight entries of the 131-bit flagged
# beat and takes the ingress word from the ingress register at the die
# center. Left to the placer in the first and second passes, all four
# buffers were drawn to the center, and their wiring crowded the 14 um north
# band and spilled over the lanes (global routing overflow of 248,810 and
# more). The plan puts each buffer above its own lane, with the ingress word
# running east and west on M6 over the lanes. Placement regions would say
# so, but the global placer counted every fixed cell of the die into each
# region's area and diverged (GPL-0305, runs/top_setout.rst).
#
# So the entry registers are set out before global placement, bit-sliced:
# bit b of every entry in column b of 131 across the lane's width, entry e
# in the e-th of eight rows in the middle of the band. They stay fixed while
# the placer puts the rotation and read multiplexers and the rest around
# them, and are released for legalization and every later stage.
set entry_bits 131
set entries 8
set row_height 0.27
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# row origins and orientations by height
set row_orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orients $row_y [$row getOrient]
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rxc_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
if {[llength $lanes] != 4} {
  fail "expected 4 lanes, found [llength $lanes]"
}

set held_entries {}
foreach pair [lsort -dictionary -index 0 $lanes] {
  set lane [lindex $pair 1]
  regexp {(\d+)$} [$lane getName] -> number
  set box [$lane getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set band_bottom [expr {[$box yMax] / double($dbu)}]
  set band_rows [expr {int(floor(($core_top - $band_bottom) / $row_height))}]
  set first_row [expr {int(ceil(($band_bottom - $core_bottom) / $row_height)) + ($band_rows - $entries) / 2}]
  set placed 0
  foreach inst [$block getInsts] {
    # the database keeps the brackets of a bus bit escaped
    if {![regexp [format {^u_buffer%d\.entry\\?\[(\d+)\\?\]} $number] [$inst getName] -> index]} {
      continue
    }
    set bit [expr {$index % $entry_bits}]
    set entry [expr {$index / $entry_bits}]
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set x [expr {$left + ($bit + 0.5) * $width / $entry_bits - $cell_width / 2}]
    set y_dbu [expr {round(($core_bottom + ($first_row + $entry) * $row_height) * $dbu)}]
    if {![dict exists $row_orients $y_dbu]} {
      fail "no row at y = [expr {$y_dbu / double($dbu)}] um for [$inst getName]"
    }
    $inst setOrient [dict get $row_orients $y_dbu]
    $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] $y_dbu
    $inst setPlacementStatus FIRM
    lappend held_entries $inst
    incr placed
  }
  if {$placed != $entry_bits * $entries} {
    fail "u_buffer$number: expected [expr {$entry_bits * $entries}] entry registers, found $placed"
  }
  puts "Placement: $placed entry registers of u_buffer$number set out above [$lane getName]"

  # The buffer's pointers, credit count and head flags in two rows under the
  # entries at the middle of the lane. Left free, the write pointer went
  # toward the ingress, whose word count it adds, and its empty test then
  # crossed back to the head multiplexer (-409 ps after placement).
  set control {}
  foreach inst [$block getInsts] {
    if {[regexp [format {^u_buffer%d\.(write_pointer|read_pointer|owed|hold|ready|queue_read|queue_write|in_valid|in_sof|credit)} $number] [$inst getName]]} {
      lappend control $inst
    }
  }
  if {[llength $control] < 12} {
    fail "u_buffer$number: expected the buffer's control registers, found [llength $control]"
  }
  set x [expr {$left + $width / 2 - 6.0}]
  set row [expr {$first_row - 4}]
  foreach inst $control {
    set y_dbu [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
    if {![dict exists $row_orients $y_dbu]} {
      fail "no row at y = [expr {$y_dbu / double($dbu)}] um for [$inst getName]"
    }
    $inst setOrient [dict get $row_orients $y_dbu]
    $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] $y_dbu
    $inst setPlacementStatus FIRM
    lappend held_entries $inst
    set x [expr {$x + 1.62}]
    if {$x > $left + $width / 2 + 6.0} {
      set x [expr {$left + $width / 2 - 6.0}]
      incr row
    }
  }
  puts "Placement: [llength $control] control registers of u_buffer$number set out above [$lane getName]"
}

