# Development stand-ins for a level's final.v and final.spef, from a placed database
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FIXTURE_DB)
source $flow/parasitics.tcl

# Scan ports are left open until the chains are stitched, and physical-only
# cells have no Liberty, so both stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v
estimate_parasitics -placement -spef_file $out/$design.spef
