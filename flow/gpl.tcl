# Global placement stage
source $::env(FLOW_DIR)/setup.tcl
read_db $out/3_pdn.odb
set block [ord::get_db_block]
check_macros
source $flow/parasitics.tcl
source $flow/timing.tcl
check_constrained $out/reports/gpl_check_setup_unstitched.rpt 1

# a level's own set-out of registers before placement, released after it
set held_entries {}
if {[file exists $flow/gpl_$design.tcl]} {
  source $flow/gpl_$design.tcl
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach inst $held_entries {
  $inst setPlacementStatus PLACED
}

source $flow/scan_stitch.tcl
global_connect

# reports
estimate_parasitics -placement
check_constrained $out/reports/gpl_check_setup.rpt
report_design_area
report_worst_slack -max
report_tns
write_db $out/4_gpl.odb
