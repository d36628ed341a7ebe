# Constraints of a stage

# A name in the SDC that matches nothing stops the stage, because OpenSTA
# only warns and then drops the constraint.
set sdc_file [expr {[info exists sdc_file] ? $sdc_file : $::env(SDC_FILE)}]
if {![file exists $sdc_file]} {
  fail "no constraints $sdc_file"
}
tee -variable sdc_log "read_sdc $sdc_file"
set missing [regexp -all -line {^.*not found.*$} $sdc_log]
if {$missing} {
  fail "$missing names in $sdc_file match nothing"
}

# Every endpoint must be constrained. Before the chains are stitched the
# scan inputs (SI) are open, so a check at that point passes over them.
proc check_constrained {report {open_scan_inputs 0}} {
  tee -quiet -file $report "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
  set handle [open $report]
  set faults {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || ($open_scan_inputs && ([string match */SI $line] ||
        [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]))} {
      continue
    }
    lappend faults $line
  }
  close $handle
  if {[llength $faults]} {
    puts [join [lrange $faults 0 20] \n]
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
