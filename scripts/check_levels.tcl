# Level targets that sign-off does not judge, one level or the joint drop a session (openroad)

set passed 0
set failed 0

proc judge {name ok text} {
  global passed failed part
  if {$ok} {
    puts "PASS $part $name: $text"
    incr passed
  } else {
    puts "FAIL $part $name: $text"
    incr failed
  }
}

proc finish {} {
  global passed failed part
  puts "check_levels $part: $passed passed, $failed failed"
  exit [expr {$failed || !$passed ? 1 : 0}]
}

# targets
set slvt_limit_pct 28.0
set utilization_target 46.0
set utilization_tolerance 2.0
set top_die_um {1044.0 174.0}
set ir_limit_pct 3.0

# Top pin regions: edge, x range in um, ports. Scan ports of lane k stand
# above and below it, at 36 + 256k to 56 + 256k um.
set top_pins {
  north 412 632 {rx_* core_clk core_rst_n scan_en}
  north 632 652 {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
  south 372 672 {tx_* host_clk host_rst_n}
  south 672 722 {irq_* sts_*}
  south 352 372 {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
}
for {set lane 0} {$lane < 4} {incr lane} {
  set left [expr {36 + 256 * $lane}]
  set inputs {}
  set outputs {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend inputs "scan_in\[[expr {8 * $lane + $chain}]\]"
    lappend outputs "scan_out\[[expr {8 * $lane + $chain}]\]"
  }
  lappend top_pins north $left [expr {$left + 20}] $inputs south $left [expr {$left + 20}] $outputs
}

set part [expr {[info exists ::env(LEVELS_PART)] ? $::env(LEVELS_PART) : ""}]
if {$part ni {rxc_lane rxc_top ir}} {
  set part levels
  judge inputs 0 "LEVELS_PART must be rxc_lane, rxc_top or ir"
  finish
}

# Static drop of both levels. The top's grid carries the lanes' current,
# so the two drops add at a lane's cells.
if {$part eq "ir"} {
  package require json
  set total 0.0
  set figures {}
  set faults {}
  foreach {level variable} {rxc_lane LEVELS_LANE_REPORT rxc_top LEVELS_TOP_REPORT} {
    set file [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    if {$file eq "" || ![file isfile $file]} {
      lappend faults "$level: no report [expr {$file eq "" ? "($variable unset)" : $file}]"
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[catch {json::json2dict $text} report]} {
      lappend faults "$level: $file is not JSON"
      continue
    }
    if {![dict exists $report name] || [dict get $report name] ne $level} {
      lappend faults "$level: $file is the report of [expr {[dict exists $report name] ? [dict get $report name] : "no design"}]"
      continue
    }
    if {![dict exists $report figures ir_drop_pct]} {
      set open [expr {[dict exists $report not_run] && "ir" in [dict get $report not_run] ? ", ir not run" : ""}]
      lappend faults "$level: no ir_drop_pct in $file$open"
      continue
    }
    set value [dict get $report figures ir_drop_pct]
    if {![string is double -strict $value]} {
      lappend faults "$level: ir_drop_pct is '$value'"
      continue
    }
    set total [expr {$total + $value}]
    lappend figures [format "%s %.2f%%" $level $value]
  }
  if {[llength $faults]} {
    judge ir_drop 0 [join $faults {; }]
  } else {
    judge ir_drop [expr {$total <= $ir_limit_pct}] \
      [format "%s, %.2f%% together (at most %.1f%%)" [join $figures {, }] $total $ir_limit_pct]
  }
  finish
}

# design
set design [expr {[info exists ::env(LEVELS_DESIGN)] ? $::env(LEVELS_DESIGN) : ""}]
if {$design eq "" || ![file isfile $design]} {
  judge inputs 0 "no design [expr {$design eq "" ? "(LEVELS_DESIGN unset)" : $design}]"
  finish
}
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
if {[$block getName] ne $part} {
  judge inputs 0 "$design holds [$block getName], not $part"
  finish
}
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Standard cells. Taps, fill and decaps only fill rows, so they take no
# part in the threshold share.
set cells 0
set slvt 0
set instance_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill
    continue
  }
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
judge slvt [expr {$cells > 0 && $slvt_pct <= $slvt_limit_pct}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]

# Lane utilization as the floorplan targets count it: cells, taps and
# macros over the core, with fill left out.
if {$part eq "rxc_lane"} {
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  set utilization [expr {$core_area > 0 ? 100.0 * $instance_area / $core_area : 0.0}]
  judge utilization [expr {$core_area > 0 && abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, %d fill cells left out (target %.0f +/- %.0f points)" \
      $utilization $core_area $fill $utilization_target $utilization_tolerance]
  finish
}

# top outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
lassign $top_die_um target_width target_height
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid] / $dbu}]
judge outline [expr {abs($width - $target_width) <= $grid && abs($height - $target_height) <= $grid}] \
  [format "%.3f x %.3f um (target %.0f x %.0f)" $width $height $target_width $target_height]

# top pins, each on its edge and inside its region
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set region {}
  foreach {edge low high patterns} $top_pins {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set region [list $edge $low $high]
      }
    }
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      incr pins
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [dict create \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      set x_um [expr {($x - [$die xMin]) / $dbu}]
      if {![llength $region]} {
        lappend misplaced "$name has no region"
      } elseif {$edge ne [lindex $region 0] || $x_um < [lindex $region 1] || $x_um > [lindex $region 2]} {
        lappend misplaced [format "%s on %s at x %.1f um" $name $edge $x_um]
      }
    }
  }
  if {!$shapes} {
    lappend misplaced "$name has no pin shape"
  }
}
judge pins [expr {$pins > 0 && ![llength $misplaced]}] \
  "$pins pin shapes, [llength $misplaced] off their region[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

finish
