# Lane abstract, one corner a session
source $::env(FLOW_DIR)/setup.tcl

# ABSTRACT_STAGE=7_grt writes early views from the global routes, so that
# the top can start while the lane is still in detailed routing.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
read_db $out/$stage.odb
set block [ord::get_db_block]
source $flow/parasitics.tcl
file mkdir $out/abstract

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy of the SDC without drivers.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set sdc_file $out/abstract/[file rootname [file tail $::env(SDC_FILE)]].nodrive.sdc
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
if {$stage eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
