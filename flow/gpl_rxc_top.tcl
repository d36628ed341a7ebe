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


# Trunks of the ingress word
#
# Every bit of the ingress register drives all four holding buffers, where
# each buffer turns the beats to its own tail position (rxc_holding_buffer;
# the rotation stood at the die center up to the seventh pass, where its
# cells and the trunks' starts overflowed global routing, finding L4 of the
# design review). Left to repair, each bit became a chain of buffers in the
# north band, the only rows along its way, and global routing kept the
# chains' wires on M6 just under the band, where it overflowed
# (runs/third_pass.rst), while M6 over the lanes' 122 um stood almost empty.
#
# So each bit gets its own trunk height over the lanes: two buffers in the
# center channel by the ingress register, one driving west and one east,
# and one in each channel between the outer and inner lanes for the outer
# lane. Each buffer's net then runs straight on M6 at its height from
# channel to channel, with a rise on M7 to each lane's rotation cells. The
# heights follow the bit column, four beats together. Synthesis shares a
# cell of one polarity (an inverter or a buffer) among the four buffers'
# rotations; each such cell is split into one copy a buffer first, so that
# every load of a trunk belongs to one buffer. The trunk nets are held from
# repair until the tree's hold repair (flow/cts.tcl).
set trunk_cell BUFx10_ASAP7_75t_L
set trunk_master [[ord::get_db] findMaster $trunk_cell]
if {$trunk_master eq "NULL"} {
  fail "no cell $trunk_cell"
}
set lane_boxes {}
foreach pair [lsort -dictionary -index 0 $lanes] {
  set box [[lindex $pair 1] getBBox]
  lappend lane_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# channel centers between lanes 0 and 1, 1 and 2, 2 and 3
set channel_x {}
for {set k 0} {$k < 3} {incr k} {
  lappend channel_x [expr {([lindex $lane_boxes $k 1] + [lindex $lane_boxes [expr {$k + 1}] 0]) / 2.0}]
}
set trunk_low [expr {[lindex $lane_boxes 0 2] + $::env(TRUNK_MARGIN)}]
set trunk_high [expr {[lindex $lane_boxes 0 3] - $::env(TRUNK_MARGIN)}]

# Heights clear of the supply stacks. The stacks from the mesh to the lanes'
# M5 supply pins stand in rows every 2.7 um, one every 5.4 um along each row,
# and each leaves an M6 pad. Global routing takes the M6 capacity of every
# routing cell that holds a pad (capacity 0 or 1 of 9 tracks), so a trunk at
# such a height had to step aside at every stack: 4,919 of the 11,232 units
# of overflow of a two-iteration global route lay in such cells, 9,032 on
# trunk nets (runs/fifth_pass.rst), and twenty iterations then sent the
# trunks through the north band on M2 and M3 (a median of 142 um each). So
# each trunk buffer stands in a cell row that lies wholly inside a routing
# cell row free of pads. The routing cells are TRUNK_GCELL um square from
# the die's origin, the grid that global routing draws on this die.
set gcell $::env(TRUNK_GCELL)
set lanes_left [lindex $lane_boxes 0 0]
set lanes_right [lindex $lane_boxes 3 1]
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_space [expr {[$m6 getPitch] / double($dbu)}]
set blocked_gcells [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$box xMax] / double($dbu) < $lanes_left || [$box xMin] / double($dbu) > $lanes_right} {
        continue
      }
      set low [expr {int(floor(([$box yMin] / double($dbu) - $m6_space) / $gcell))}]
      set high [expr {int(floor(([$box yMax] / double($dbu) + $m6_space) / $gcell))}]
      for {set g $low} {$g <= $high} {incr g} {
        dict set blocked_gcells $g 1
      }
    }
  }
}
if {[dict size $blocked_gcells] == 0} {
  fail "no M6 supply shapes found over the lanes"
}
# slots: cell rows wholly inside a free routing cell row, four buffers
# side by side in each
set trunk_rows {}
foreach y_dbu [lsort -integer [dict keys $row_orients]] {
  set y [expr {$y_dbu / double($dbu)}]
  if {$y < $trunk_low || $y + $row_height > $trunk_high} {
    continue
  }
  set g [expr {int(floor(($y + 0.001) / $gcell))}]
  if {$g != int(floor(($y + $row_height - 0.001) / $gcell)) || [dict exists $blocked_gcells $g]} {
    continue
  }
  lappend trunk_rows $y
}
set trunk_slots [expr {4 * [llength $trunk_rows]}]
if {$trunk_slots < 512} {
  fail "only $trunk_slots trunk slots clear of the supply stacks for 512 trunks"
}
puts "Placement: [llength $trunk_rows] cell rows clear of the supply stacks between [format %.1f $trunk_low] and [format %.1f $trunk_high] um, [dict size $blocked_gcells] routing cell rows with stack pads"

proc trunk_buffer {name net loads x y} {
  global block trunk_master dbu held_entries row_orients core_bottom row_height
  set inst [odb::dbInst_create $block $trunk_master $name]
  set out [odb::dbNet_create $block $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  set row [expr {int(round(($y - $core_bottom) / $row_height))}]
  set y_dbu [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
  if {![dict exists $row_orients $y_dbu]} {
    fail "no row at y = [expr {$y_dbu / double($dbu)}] um for $name"
  }
  $inst setOrient [dict get $row_orients $y_dbu]
  $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
  lappend held_entries $inst
  $out setDoNotTouch 1
  return $inst
}

# The buffer that a cell serves: the holding buffers (0 to 3) of the
# registers that it reaches through logic, or x for any other register.
set owner_memo [dict create]
proc cell_owners {inst depth} {
  global owner_memo
  set name [$inst getName]
  if {[dict exists $owner_memo $name]} {
    return [dict get $owner_memo $name]
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || $depth > 12} {
    if {[regexp {^u_buffer(\d)\.} $name -> k]} {
      set owners [list $k]
    } else {
      set owners x
    }
  } else {
    set owners {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set owners [concat $owners [cell_owners [$load getInst] [expr {$depth + 1}]]]
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        lappend owners x
      }
    }
    set owners [lsort -unique $owners]
  }
  dict set owner_memo $name $owners
  return $owners
}

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

set trunks 0
set split_cells 0
set shared_left 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx_data\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set register {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend register [$iterm getInst]
    }
  }
  if {[llength $register] != 1} {
    fail "rx_data\[$index\]: expected one ingress register, found [llength $register] loads"
  }
  set net {}
  foreach iterm [[lindex $register 0] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq ""} {
    fail "rx_data\[$index\]: the ingress register drives nothing"
  }
  # a shared cell of one input becomes one copy a buffer
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set owners [cell_owners $inst 0]
    if {[llength $owners] < 2 || ![single_input $inst]} {
      continue
    }
    set output {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    set shared_net [$output getNet]
    foreach k $owners {
      if {$k eq "x"} {
        continue
      }
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_buffer$k]
      set copy_net [odb::dbNet_create $block [$shared_net getName]_buffer$k]
      foreach load [$shared_net getITerms] {
        if {[$load isInputSignal] && [cell_owners [$load getInst] 1] eq [list $k]} {
          $load disconnect
          $load connect $copy_net
        }
      }
      foreach pin [$copy getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $net
        } elseif {[$pin isOutputSignal]} {
          $pin connect $copy_net
        }
      }
      dict set owner_memo [$copy getName] [list $k]
      incr split_cells
    }
    set left {}
    foreach load [$shared_net getITerms] {
      if {[$load isInputSignal]} {
        lappend left $load
      }
    }
    if {[llength $left] == 0 && [llength [$shared_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $shared_net
    } else {
      dict set owner_memo [$inst getName] x
      incr shared_left
    }
  }
  set loads {{} {} {} {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set owners [cell_owners [$iterm getInst] 0]
    if {[llength $owners] == 1 && [string is integer $owners]} {
      lset loads $owners [concat [lindex $loads $owners] [list $iterm]]
    }
  }
  foreach k {0 1 2 3} {
    if {[llength [lindex $loads $k]] == 0} {
      fail "rx_data\[$index\]: no load of the ingress register serves u_buffer$k alone"
    }
  }
  set bit [expr {$index % 128}]
  set slot [expr {$index / 128}]
  set rank [expr {4 * $bit + $slot}]
  set place [expr {int(($rank + 0.5) * $trunk_slots / 512.0)}]
  set y [lindex $trunk_rows [expr {$place / 4}]]
  set step [expr {($place % 4) * 1.62}]
  set west [trunk_buffer trunk_west_$index $net [lindex $loads 0] [expr {[lindex $channel_x 0] - 3.3 + $step}] $y]
  set east [trunk_buffer trunk_east_$index $net [lindex $loads 3] [expr {[lindex $channel_x 2] - 3.3 + $step}] $y]
  trunk_buffer trunk_center_west_$index $net [concat [lindex $loads 1] [list [$west findITerm A]]] \
    [expr {[lindex $channel_x 1] - 4.8 + $step / 2}] $y
  trunk_buffer trunk_center_east_$index $net [concat [lindex $loads 2] [list [$east findITerm A]]] \
    [expr {[lindex $channel_x 1] + 1.0 + $step / 2}] $y
  $net setDoNotTouch 1
  incr trunks
}
if {$trunks != 512} {
  fail "expected 512 bits of the ingress word, found $trunks"
}
puts "Placement: $trunks trunks of the ingress word, [expr {4 * $trunks}] buffers between [format %.1f $trunk_low] and [format %.1f $trunk_high] um; $split_cells copies of shared cells, $shared_left shared cells left with other loads"

# Interrupt and status registers by their pins
#
# sts_stall[1] missed its 520 ps output budget by 245 ps on the fourth
# pass's route: the placer had drawn the register toward its lane, 400 um
# from the pin. Each register that drives an irq_ or sts_ pin, with the
# inverter of its QN output, is set out in the lowest rows under its pin
# and released with the entries, so the long wire lies on the lane's side
# of the register, which has the whole core_clk cycle.
set status_rows 7
set status_registers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {irq_*} $port] && ![string match {sts_*} $port]} {
    continue
  }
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
      break
    }
    lappend cells $driver
    if {[string match SDF* [[$driver getMaster] getName]]} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {![llength $cells] || ![string match SDF* [[[lindex $cells end] getMaster] getName]]} {
    fail "$port: no register within two cells of the pin"
  }
  set pin_x [expr {([[[lindex [$bterm getBPins] 0] getBBox] xMin] + [[[lindex [$bterm getBPins] 0] getBBox] xMax]) / 2.0 / $dbu}]
  set x [expr {$pin_x - 1.0}]
  set row [expr {$status_registers % $status_rows}]
  foreach inst $cells {
    set y_dbu [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
    if {![dict exists $row_orients $y_dbu]} {
      fail "no row at y = [expr {$y_dbu / double($dbu)}] um for [$inst getName]"
    }
    $inst setOrient [dict get $row_orients $y_dbu]
    $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] $y_dbu
    $inst setPlacementStatus FIRM
    lappend held_entries $inst
    set x [expr {$x - [[$inst getMaster] getWidth] / double($dbu) - 0.108}]
  }
  incr status_registers
}
if {$status_registers != 13} {
  fail "expected 13 interrupt and status outputs, found $status_registers"
}
puts "Placement: $status_registers interrupt and status registers set out under their pins"
