# Constraints and derates. A name in the SDC that matches nothing is an
# error, because OpenSTA only warns and then drops the constraint.
set sdc_file [expr {[info exists sdc_file] ? $sdc_file : $::env(SDC_FILE)}]
if {![file exists $sdc_file]} {
  fail "no constraints $sdc_file"
}
tee -variable sdc_log "read_sdc $sdc_file"
set missing [regexp -all -line {^.*not found.*$} $sdc_log]
if {$missing} {
  fail "$missing names in $sdc_file match nothing"
}

# 5% on cells and nets, and 10% on the register files, whose views are
# typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Every endpoint must be constrained.
proc check_constrained {report} {
  tee -quiet -file $report "check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[string trim $text] ne ""} {
    puts $text
    fail "check_setup found unconstrained or unclocked logic, see $report"
  }
}

# worst and total negative slack of one corner, in ps
proc slack_line {label corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $min_max]
  set total [sta::total_negative_slack_scene_cmd $scene $min_max]
  return [format "%-12s %-8s worst %8.1f ps  total %10.1f ps" $label $corner \
    [expr {$worst * 1e12}] [expr {$total * 1e12}]]
}
