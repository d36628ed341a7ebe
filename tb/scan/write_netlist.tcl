# Netlist of a placed database, for shift simulation ahead of the routed flow
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Reading a database needs the physical views only.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] {
  read_lef $lef
}

read_db $::env(DATABASE)
write_verilog -remove_cells {} $::env(NETLIST)
exit 0
