# Netlist of a routed level for hand-off, taps and fill left out (openroad)
read_db $::env(HANDOFF_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

set handle [open $::env(HANDOFF_NETLIST)]
set text [read $handle]
close $handle
set design [[ord::get_db_block] getName]
if {![regexp "\nmodule $design\[ (\]" "\n$text"]} {
  puts "HANDOFF-ERROR: $::env(HANDOFF_NETLIST) holds no module $design"
  exit 1
}
puts "Hand-off: $::env(HANDOFF_NETLIST), module $design"
