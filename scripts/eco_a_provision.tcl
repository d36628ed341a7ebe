# Setup slack kept for change order A on the routed lane, slow corner (openroad)
source $::env(FLOW_DIR)/setup.tcl

proc stop {message} {
  puts "ECO-A-ERROR: $message"
  exit 1
}

foreach variable {ECO_DB ECO_SPEF ECO_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach file [list $::env(ECO_DB) $::env(ECO_SPEF)] {
  if {![file isfile $file]} {
    stop "no input $file"
  }
}

# A DEF is read for the bad case only, on top of the LEFs that setup.tcl read.
if {[string match *.odb $::env(ECO_DB)]} {
  set status [catch {read_db $::env(ECO_DB)} message]
} else {
  set status [catch {read_def $::env(ECO_DB)} message]
}
if {$status} {
  stop "cannot read $::env(ECO_DB): $message"
}
source $flow/parasitics.tcl
if {[catch {read_spef $::env(ECO_SPEF)} message]} {
  stop "cannot read $::env(ECO_SPEF): $message"
}
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]

set required_ps 60.0

# The column-update enable is the clock gate enable of each column's
# running counts (rxc_assembler, g_count). The release stall term is the
# release engine's throttle, whose inputs are the staging space, the
# assembler hold, the registered rel_hold and, after the change, the
# fragment's beat count held at the release decision (r_beats).
set enable_nets [get_nets -quiet {u_back.u_assembler.g_count*.u_count_gate.enable}]
set stall_sources [get_cells -quiet {stg_space* asm_hold* u_front.rel_hold_q* u_front.u_release.r_beats*}]
set checks [list \
  column_update_enable [llength $enable_nets] [list -through $enable_nets] \
  release_stall [llength $stall_sources] [list -from $stall_sources]]

set rows {}
set details {}
set failed 0
foreach {name count selection} $checks {
  if {!$count} {
    stop "$name: no pins or registers of the path in [[ord::get_db_block] getName]"
  }
  set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop "$name: no constrained path found through its $count objects"
  }
  set worst [get_property [lindex $ends 0] slack]
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  set verdict [expr {$worst >= $required_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rows [format "%-22s %6d %12.1f   %-5s %s" $name $count $worst $verdict $endpoint]
  tee -quiet -variable text "report_checks -path_delay max $selection -format full_clock_expanded -fields {slew cap fanout} -digits 1"
  lappend details "$name\n[string repeat - [string length $name]]\n$text"
}

set handle [open $::env(ECO_REPORT).part w]
puts $handle "Change order A provision, [[ord::get_db_block] getName] at the slow corner"
puts $handle "database    $::env(ECO_DB)"
puts $handle "parasitics  $::env(ECO_SPEF)"
puts $handle "constraints $::env(SDC_FILE)"
puts $handle "required    [format %.1f $required_ps] ps of setup slack"
puts $handle ""
puts $handle [format "%-22s %6s %12s   %-5s %s" path objects "slack (ps)" result endpoint]
puts $handle [join $rows \n]
puts $handle ""
puts $handle [join $details \n]
close $handle
file rename -force $::env(ECO_REPORT).part $::env(ECO_REPORT)

puts [join $rows \n]
puts "eco_a_provision: [expr {$failed ? "FAIL" : "PASS"}], report in $::env(ECO_REPORT)"
exit [expr {$failed ? 1 : 0}]
