# Parasitics of the detailed route for the repair stage, in a session of its
# own. The extraction reorders every net's wires in the database, and the
# router then misreads them (design review, finding L6), so this session
# writes only the SPEF and never the database.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_route.tcl
read_db $out/8_route.odb
set block [ord::get_db_block]
rename_net_named_insts $block
file delete -force $out/8_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_route.spef.part
file rename -force $out/8_route.spef.part $out/8_route.spef
