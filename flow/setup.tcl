# Technology, cells and corners for every openroad stage
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set flow $::env(FLOW_DIR)
set_thread_count $::env(THREADS)
file mkdir $out/reports

# Fail the stage on a Tcl error at once, so that make sees a non-zero exit.
proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# The kit's Liberty puts timing groups on some output pins, which is harmless.
suppress_message STA 1212

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# A block's view gives its clock pin the least and the greatest insertion
# delay of its registers (min_ and max_clock_tree_path), and the tree builder
# balances the pin to the greatest: the block's registers then run up to the
# whole spread ahead of the level's own. The clock tree stage sets
# ::block_insertion_mean and reads a run-time copy of each view in which both
# values are their midpoint, so that the tree balances to the middle of the
# spread. Timing reads no clock_tree_path arc; every later stage reads the
# views as written.
proc mean_insertion_view {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([-0-9.]+)}
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 10} {
    fail "$lib: expected one min_ and one max_clock_tree_path arc, found [expr {[llength $found] / 5}]"
  }
  lassign $found - - rise_a - fall_a
  lassign [lrange $found 5 end] - - rise_b - fall_b
  set rise [format %.5f [expr {($rise_a + $rise_b) / 2.0}]]
  set fall [format %.5f [expr {($fall_a + $fall_b) / 2.0}]]
  regsub -all $pattern $text "\\1$rise\\3$fall" text
  puts "Clock tree: [file tail $lib] insertion $rise_a/$rise_b rise, $fall_a/$fall_b fall -> midpoint $rise/$fall"
  file mkdir $::out/views
  set copy $::out/views/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Liberty by corner. The register files have a typical view only, which
# serves every corner and carries the larger derate.
set corner_names {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_names $corner]
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_args [lindex [glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib] 0]
    }
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty {*}$corner_args $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(BLOCK_LIBS_$tag)]} {
    foreach lib $::env(BLOCK_LIBS_$tag) {
      if {[info exists ::block_insertion_mean]} {
        set lib [mean_insertion_view $lib]
      }
      read_liberty {*}$corner_args $lib
    }
  }
}

# Every macro and block must be fixed, inside the core, on the manufacturing
# grid, and clear of every other one.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "FLOW-ERROR: macro $name is not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-ERROR: macro $name lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "FLOW-ERROR: macro $name is off the manufacturing grid"
      incr errors
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "FLOW-ERROR: macro $name overlaps $other"
        incr errors
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$errors} {
    fail "$errors illegal macro placements"
  }
  puts "Macro check: [expr {[llength $boxes] / 2}] macros legal"
}
