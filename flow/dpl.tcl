# Detailed placement stage
source $::env(FLOW_DIR)/setup.tcl
read_db $out/4_gpl.odb
set block [ord::get_db_block]
check_macros

# The fractional drives stay out, as in the kit's own flow, to ease routing.
# Scan flops come from the scan swap alone, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source $flow/parasitics.tcl
source $flow/timing.tcl
estimate_parasitics -placement

# buffer_ports and repair_design pass over nets held by case analysis, which
# would leave scan_en unbuffered on every SE pin. The enable is freed while
# they run, and the SDC is read again afterwards.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# Legalization moves cells after the repair, so slew and capacitance are
# repaired with 10% to spare.
repair_design -slew_margin 10 -cap_margin 10
read_sdc $sdc_file
# A level's placement hook may hold nets from repair (the top's word trunks,
# flow/gpl_rxc_top.tcl). A pin swap or a clone at one of their loads would
# move a pin on a held net, which the database refuses (ODB-0372), so while
# any net is held the setup repair swaps no pins and clones no gates.
set held_args {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    set held_args {-skip_pin_swap -skip_gate_cloning}
    break
  }
}
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap {*}$held_args
global_connect

detailed_placement

# Legalization can carry a cell tens of um in a full band, so the repair is
# run once more on the legal placement and its few new buffers legalized.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $out/reports/check_placement.rpt} message]} {
  fail "placement is not legal: $message"
}

# reports
estimate_parasitics -placement
check_constrained $out/reports/place_check_setup.rpt
set report [open $out/reports/place_timing.txt w]
puts $report [slack_line setup slow max]
puts $report [slack_line hold fast min]
foreach {check option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  tee -quiet -variable text "report_check_types $option -violators"
  set violators [regexp -all {VIOLATED} $text]
  puts $report [format "%-12s %d violators" $check $violators]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.rpt
tee -file $out/reports/place_area.txt "report_design_area"

# cell counts and threshold mix
set counts [dict create cells 0 flops 0 buffers 0 slvt 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  dict incr counts cells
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
set report [open $out/reports/place_cells.txt w]
dict for {key value} $counts {
  puts $report [format "%-10s %d" $key $value]
}
puts $report [format "%-10s %.1f" slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
write_db $out/5_place.odb
