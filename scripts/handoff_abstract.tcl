# Hand-off views of a routed level at one corner (openroad)
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(HANDOFF_DB)
source $flow/parasitics.tcl

# write_timing_model counts the clock port's driving cell into every arc,
# so the model is written from a copy of the SDC without set_driving_cell.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set sdc_file $out/[file rootname [file tail $::env(SDC_FILE)]].nodrive.sdc
set copy [open $sdc_file w]
set skipping 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set skipping 1
  }
  if {!$skipping} {
    puts $copy $line
  }
  if {$skipping && ![string match {*\\} $line]} {
    set skipping 0
  }
}
close $copy

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
set library $::env(HANDOFF_LIB)
write_timing_model -library_name ${design}_$corner -cell_name $design $library
if {![file exists $library] || [file size $library] == 0} {
  fail "no timing model written to $library"
}
puts "Hand-off: $library"

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  if {![file exists $::env(HANDOFF_LEF)]} {
    fail "no abstract written to $::env(HANDOFF_LEF)"
  }
  puts "Hand-off: $::env(HANDOFF_LEF)"
}
