# Final stage: database, netlist, parasitics and reports of the routed level
source $::env(FLOW_DIR)/setup.tcl
read_db $out/8_repair.odb
set block [ord::get_db_block]
check_macros
global_connect

# Verilog keeps instances and nets in one name space, so an instance that
# shares its name with a net (a tie cell added in the floorplan was named
# like its net) makes the netlist unreadable. Such an instance takes the
# suffix _cell before anything is written.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name ${name}_cell
    while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    if {![$inst rename $new_name]} {
      fail "could not rename instance $name, whose name a net shares"
    }
    incr renamed
  }
}
puts "Final: $renamed instances renamed apart from nets of the same name"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# Each corner reads the parasitics on its own, or the fast corner keeps the
# slow one's.
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]

# reports
set report [open $out/reports/final_timing.txt w]
puts $report [slack_line setup slow max]
puts $report [slack_line hold fast min]
foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  tee -quiet -variable text "report_check_types $option -violators"
  puts $report [format "%-12s %d violators" $check [regexp -all {VIOLATED} $text]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} > $out/reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $out/reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.rpt
report_clock_skew > $out/reports/final_skew.rpt
tee -file $out/reports/final_area.txt "report_design_area"

# cell counts and threshold mix, fill and taps aside
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 macros 0]
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set report [open $out/reports/final_cells.txt w]
dict for {key value} $counts {
  puts $report [format "%-14s %d" $key $value]
}
puts $report [format "%-14s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "%-14s %.1f" cell_area_um2 $area]
puts $report [format "%-14s %.1f" macro_area_um2 $macro_area]
close $report
