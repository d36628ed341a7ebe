# Floorplan and scan targets of the placed lane, and its flow settings
#
#   openroad -no_init -exit scripts/check_targets.tcl
#   env: TARGETS_DESIGN (placed .odb, or .def with the kit's LEFs),
#        TARGETS_SETTINGS (the lane's flow settings, as make passes them)

set design $::env(TARGETS_DESIGN)
set settings $::env(TARGETS_SETTINGS)
set passed 0
set failed 0

proc judge {name ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $text"
    incr passed
  } else {
    puts "FAIL $name: $text"
    incr failed
  }
}

# The lane's targets. Ports not named here may stand on neither edge.
set aspect_target 2.0
set aspect_tolerance 0.02
set utilization_target 46.0
set utilization_tolerance 2.0
set keepout_um 1.0
set north_ports {core_clk rst_n scan_en scan_in* in_* cfg_* sts_error}
set south_ports {out_* stg_free* rel_hold batch_written* batch_lost* sts_drop sts_stall scan_out*}
set chains 8
set layers {M1 M2 M3 M4 M5}
set slvt_limit_pct 28.0

# design
if {[string match *.odb $design]} {
  read_db $design
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/fakeregfile_64x64.lef
  read_lef $platform/fakeregfile_128x64.lef
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
judge outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "%.2f x %.2f um, aspect %.3f (target %.1f +/- %.2f)" $width $height $aspect $aspect_target $aspect_tolerance]

# utilization, as cells, taps and macros over the core
set instance_area 0.0
set macros {}
set flops {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    lappend flops $inst
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $instance_area / $core_area}]
judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 (target %.0f +/- %.0f points)" $utilization $core_area $utilization_target $utilization_tolerance]

# SLVT share of the standard cells
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
judge slvt [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]

# Keep-outs. No row may come within keepout_um of a macro, so that no cell
# is ever legalized into the macro's pin channel. Rows are judged and not
# cells, because global placement leaves cells where legalization will
# still move them.
set keepout [expr {round($keepout_um * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "[$row getName] by [$inst getName]"
    }
  }
}
judge keepouts [expr {[llength $macros] > 0 && ![llength $intruders]}] \
  "[llength $macros] macros, [llength $intruders] rows within $keepout_um um[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

# pin edges
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [dict create \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      if {$edge ne $wanted} {
        lappend misplaced "$name on $edge"
      }
    }
  }
}
judge pins [expr {$pins > 0 && ![llength $misplaced]}] \
  "$pins pin shapes, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Macro orientation. No macro is turned by 90 degrees, and the macros of
# each kind stand in pairs, sorted by x, whose pin edges face each other.
set turned {}
set kinds {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  set pin_x 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr count
  }
  set facing [expr {$pin_x / max($count, 1) > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  dict lappend kinds [[$inst getMaster] getName] [list [$box xMin] [$inst getName] $facing]
}
set unpaired {}
set pairs 0
dict for {kind members} $kinds {
  foreach {left right} [lsort -integer -index 0 $members] {
    incr pairs
    if {$right eq "" || [lindex $left 2] ne "east" || [lindex $right 2] ne "west"} {
      lappend unpaired "[lindex $left 1] [lindex $left 2] / [lindex $right 1] [lindex $right 2]"
    }
  }
}
judge orientation [expr {[llength $macros] > 0 && ![llength $turned] && ![llength $unpaired]}] \
  "[llength $macros] macros in $pairs pairs, [llength $turned] turned, [llength $unpaired] pairs not facing[expr {[llength $unpaired] ? ": [lrange $unpaired 0 1]" : ""}]"

# Scan chains. Each runs from scan_in[j] to scan_out[j] through the SI
# pins of scan flops, with buffers and inverters allowed in between. A flop
# output also feeds functional logic, so only SI pins and scan outputs end a
# step.
proc next_stops {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain {}
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $object"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_faults "chain $chain meets [$object getName] again"
      break
    }
    dict set on_chain [$object getName] $chain
    incr length
    set net NULL
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  lappend chain_lengths $length
}
set off_chain {}
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
judge chains [expr {![llength $chain_faults]}] \
  "$chains chains wanted, [llength $chain_lengths] traced, of [join $chain_lengths {, }] flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
judge scan_flops [expr {[llength $flops] > 0 && ![llength $off_chain]}] \
  "[llength $flops] flops, [llength $off_chain] on no chain[expr {[llength $off_chain] ? ": [lrange $off_chain 0 4]" : ""}]"

# Routing layers. The settings must route signals and place pins on M1 to
# M5 alone, and no pin or supply shape in the database may lie above M5.
set top_layer [lindex $layers end]
set used {}
foreach key {SIGNAL_LAYERS PIN_LAYERS_H PIN_LAYERS_V} {
  if {![regexp "(?:^|\\s)$key=(?:\"(\[^\"\]*)\"|(\\S+))" $settings -> quoted bare]} {
    lappend used "$key unset"
    continue
  }
  foreach layer [concat $quoted $bare] {
    if {$layer ni $layers} {
      lappend used "$key has $layer"
    }
  }
}
judge layers_settings [expr {![llength $used]}] \
  "[expr {[llength $used] ? [join $used {, }] : "signals and pins on $layers only"}]"

set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        lappend above "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
judge layers_database [expr {![llength $above]}] \
  "[llength $above] pins or supply wires above $top_layer[expr {[llength $above] ? ": [lrange $above 0 4]" : ""}]"

puts "check_targets: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
