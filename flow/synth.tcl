# Synthesis stage, run by yosys -c
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out/reports

# slow corner, LVT first so that flops and clock buffers are LVT
set vts {L R SL}
set cell_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
  }
  lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
set flop_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib] 0]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# cells and blackboxes
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set blackbox_libs [glob $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
set blackboxes {}
foreach lib $blackbox_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  set handle [open $lib]
  foreach {match name} [regexp -all -inline {\ycell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]] {
    lappend blackboxes $name
  }
  close $handle
}

# Hardened blocks stay boxes with their RTL ports, so the level above needs
# none of their layout to be synthesized.
if {[info exists ::env(BLOCKS)]} {
  lappend blackboxes {*}$::env(BLOCKS)
}

# RTL, each module found by its file name
set slang_args [list --top $design --ignore-assertions -D SYNTHESIS \
  -y rtl --libext .sv rtl/rxc_pkg.sv rtl/$design.sv]
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $design

# Generic synthesis, flat below the level. SYNTH_FSM=0 keeps state
# machines in their RTL encoding, so that every register of the netlist
# still has its RTL twin for the register proof against the RTL.
set synth_args [list -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v]
if {[info exists ::env(SYNTH_FSM)] && $::env(SYNTH_FSM) eq "0"} {
  lappend synth_args -nofsm
}

# SYNTH_KEEPDC=1 runs synth's own steps with -keepdc on every opt. Without
# it, opt_dff replaces a flop that has no reset and only ever loads a
# constant bit (emit_main_last[1:0] of the offset stream) by that constant,
# and the register proof finds no partner for its RTL register.
if {[info exists ::env(SYNTH_KEEPDC)] && $::env(SYNTH_KEEPDC) eq "1"} {
  synth {*}$synth_args -run begin:coarse

  # coarse
  yosys proc
  check
  flatten
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  if {"-nofsm" ni $synth_args} {
    fsm
  }
  opt -keepdc
  wreduce
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap
  opt_clean

  # fine
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  # keep this map in step with -extra-map above
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  opt -fast -keepdc

  synth {*}$synth_args -run check
  opt -purge -keepdc
} else {
  synth {*}$synth_args
  opt -purge
}

# Name each flop after its register before mapping, so that scan lists and
# timing reports carry RTL names.
yosys rename -wire
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set constraints $out/abc.constr
set constraint_file [open $constraints w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.898"
close $constraint_file
abc -script $::env(FLOW_DIR)/abc_speed.script -D $::env(CLOCK_PERIOD_PS) \
  {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# checks and counts
tee -o $out/reports/synth_check.txt check
check -assert -mapped
tee -q -o $out/reports/synth_cells.txt stat {*}$liberty_args

proc count {selection} {
  return [llength [tee -q -s result.string select -list $selection]]
}
set stat_text [tee -q -s result.string stat {*}$liberty_args]
if {![regexp {Chip area for (?:top )?module[^:]*:\s+([0-9.]+)} $stat_text -> area]} {
  error "no chip area in stat"
}
set all [count "$design/c:*"]
set buffers [count "$design/t:BUF* $design/t:HB*"]
set ties [count "$design/t:TIE*"]
set flops [count "$design/t:DFF*"]
set gates [count "$design/t:ICG*"]
set macros [count "$design/t:fakeregfile_*"]
set blocks [count "$design/t:rxc_*"]
set slvt [count "$design/t:*_ASAP7_75t_SL"]
set report [open $out/reports/synth_stat.txt w]
puts $report "design            $design"
puts $report "cells             $all"
puts $report "cells_no_buf_tie  [expr {$all - $buffers - $ties}]"
puts $report "buffers           $buffers"
puts $report "ties              $ties"
puts $report "flops             $flops"
puts $report "clock_gates       $gates"
puts $report "macros            $macros"
puts $report "blocks            $blocks"
puts $report "slvt_pct          [format %.1f [expr {100.0 * $slvt / $all}]]"
puts $report "area_um2          [format %.1f $area]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
