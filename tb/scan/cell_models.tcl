# Behavioral models of the kit's standard cells, taken from the functions in
# its Liberty. The clock gates carry no function there, so they are skipped
# and come from tb/cells.
yosys -import

set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty -ignore_miss_func -ignore_redef $platform/asap7sc7p5t_${group}_${vt}VT_TT_nldm_211120.lib.gz
  }
  read_liberty -ignore_miss_func -ignore_redef $platform/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty -ignore_miss_func -ignore_redef $platform/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

write_verilog -noattr $::env(MODELS)
