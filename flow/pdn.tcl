# Power grid stage
source $::env(FLOW_DIR)/setup.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# supplies of cells, taps and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow/pdn_$design.tcl

# Every supply pin must sit on its net and every net must reach the grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FLOW-ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open_pins
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/reports/power_grid_$net.rpt} message]} {
    fail "supply $net: $message"
  }
}

write_db $out/3_pdn.odb
