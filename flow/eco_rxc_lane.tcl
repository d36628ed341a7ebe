# Change order A on the routed lane: the release waits only while staging
# space is under the next fragment's beat count
source $::env(FLOW_DIR)/setup.tcl
set start_db $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
file mkdir $out/logs

# ECO logic
# The netlist keeps stg_space[7:3] only, because the base compares it with 8,
# so the low bits come back as three flops with their share of the output
# queue's subtraction. Every input is a flop's QN, as SDFHx1 has no Q.
# zero_high is the standing threshold term, stg_space[7:3] == 0, whose gate
# and buffer stay in place; with it the compare is exact for every value of
# both registers: a space of 8 to 15 is short only for a count over 8
# (high_eight), and a space of 16 or more never is. high_eight is a cone of
# its own beside the stg_space flops, behind a buffer, so that those flops
# drive no new long wire.
set cones [dict create]
dict set cones {} {module rxc_lane_eco_a (
  input  [7:0] free_entries_n,
  input  [2:0] presented_n,
  input        out_valid_n,
  input  [6:0] held_n,
  input        reset,
  input  [2:0] stg_space_n,
  input  [3:0] r_beats_n,
  input        zero_high,
  input        high_eight,
  output [2:0] stg_space_next,
  output       short_space
);
  wire [2:0] uncounted = {2'd0, ~out_valid_n} + {2'd0, ~presented_n[0]} + {2'd0, ~presented_n[1]} + {2'd0, ~presented_n[2]};
  wire [8:0] credit = {1'b0, ~free_entries_n} - {6'd0, uncounted};
  wire [8:0] space = credit - {2'd0, ~held_n};
  assign stg_space_next = (reset | space[8]) ? 3'd0 : space[2:0];
  wire [3:0] beats = ~r_beats_n;
  wire low_short = ~stg_space_n < beats[2:0];
  assign short_space = (zero_high & (beats[3] | low_short)) | (high_eight & beats[3] & low_short);
endmodule}
dict set cones _high {module rxc_lane_eco_a_high (
  input  [7:3] stg_space_n,
  output       high_eight_local
);
  assign high_eight_local = &stg_space_n[7:4] & ~stg_space_n[3];
endmodule}

set liberty_args {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_args -liberty [lindex [glob $kit/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib] 0]
  }
}
# mapped cells as {cone master name {pin net ...}}
set cone_cells {}
dict for {tag text} $cones {
  regexp {module (\w+)} $text - module
  set cone_rtl $out/eco_cone$tag.sv
  set handle [open $cone_rtl w]
  puts $handle $text
  close $handle
  set cone_netlist $out/eco_cone$tag.v
  if {[catch {exec yosys -q -l $out/logs/eco_cone$tag.log -p "read_verilog -sv $cone_rtl; synth -flatten -top $module;\
      abc -D $::env(CLOCK_PERIOD_PS) $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*;\
      opt_clean -purge; write_verilog -noattr -noexpr $cone_netlist"} message]} {
    fail "synthesis of the ECO logic $module: $message"
  }
  set handle [open $cone_netlist]
  set netlist [read $handle]
  close $handle
  if {[regexp {\n\s*assign } $netlist]} {
    fail "$cone_netlist has assignments, which the ECO does not connect"
  }
  foreach {- master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
      lappend connections $pin [string trim $net]
    }
    lappend cone_cells [list $tag $master $name $connections]
  }
}
puts "ECO logic: [llength $cone_cells] cells"

# routed start and its timing
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
source $flow/parasitics.tcl
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
source $flow/timing.tcl
set_propagated_clock [all_clocks]

proc flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name in $::start_db"
  }
  return $inst
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] drives no net"
  }
  return $net
}

# threshold gate: the one cell reading exactly stg_space[7:3]
set space_nets {}
for {set bit 3} {$bit < 8} {incr bit} {
  lappend space_nets [output_net [flop "stg_space\\\[$bit\\\]\$_SDFF_PP0_"]]
}
set threshold_gate ""
foreach term [[lindex $space_nets 0] getITerms] {
  set inst [$term getInst]
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend inputs [$input getNet]
    }
  }
  if {[lsort $inputs] eq [lsort $space_nets]} {
    set threshold_gate $inst
  }
}
if {$threshold_gate eq ""} {
  fail "no gate compares stg_space\[7:3\] with zero"
}
set stall_net [[$threshold_gate findITerm Y] getNet]
set stall_name [$stall_net getName]
puts "Release threshold: [$threshold_gate getName] ([[$threshold_gate getMaster] getName]) drives $stall_name"

# timing before the change, on the routed start and its parasitics
set enable_pins [get_pins *u_count_gate.u_icg/ENA]
if {[llength $enable_pins] != 2} {
  fail "expected the two column-update clock gates, found [llength $enable_pins]"
}
proc stall_timing {stage} {
  set report $::out/reports/eco_timing_$stage.txt
  tee -quiet -file $report "report_checks -path_delay max -scenes slow -through [get_nets $::stall_name] -format full_clock_expanded -fields {slew cap fanout}"
  tee -quiet -append -file $report "report_checks -path_delay max -scenes slow -to {$::enable_pins} -format full_clock_expanded"
  tee -quiet -append -file $report "report_checks -path_delay min -scenes fast -through [get_nets $::stall_name]"
  # A path end lives only until the next search, so each slack is read at once.
  set stall_slack [[lindex [find_timing_paths -path_delay max -scenes slow -through [get_nets $::stall_name]] 0] slack]
  set enable_slack [[lindex [find_timing_paths -path_delay max -scenes slow -to $::enable_pins] 0] slack]
  puts [format "Timing %-6s setup through the release-stall term %8.1f ps" $stage [expr {$stall_slack * 1e12}]]
  puts [format "Timing %-6s setup into the column-update enables %8.1f ps" $stage [expr {$enable_slack * 1e12}]]
  puts "Timing $stage: [slack_line setup slow max]"
  puts "Timing $stage: [slack_line hold fast min]"
}
if {[catch {stall_timing before} message]} {
  fail "timing before the change: $message"
}

# size of the level, fill and taps aside
set physical {^(TAPCELL|FILLER|DECAP)}
set level_cells 0
foreach inst [$block getInsts] {
  if {![regexp $physical [[$inst getMaster] getName]]} {
    incr level_cells
  }
}

# The incremental route follows every net change from here on. The timing
# after the change can only be estimated from global routes until the changed
# nets are routed in detail, so the start is also timed that way.
global_route -start_incremental
estimate_parasitics -global_routing
if {[catch {stall_timing before_global_route} message]} {
  fail "timing of the start on its global routes: $message"
}

# ECO logic ports on the routed nets
set ports [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ports "free_entries_n\[$bit\]" [output_net [flop "u_back.u_output_queue.free_entries\\\[$bit\\\]\$_SDFF_PN0_"]]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set ports "held_n\[$bit\]" [output_net [flop "u_back.u_output_queue.held\\\[$bit\\\]\$_SDFF_PN0_"]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set ports "presented_n\[$bit\]" [output_net [flop "u_back.u_output_queue.presented\\\[$bit\\\]\$_SDFF_PN0_"]]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set ports "r_beats_n\[$bit\]" [output_net [flop "u_front.u_release.r_beats\\\[$bit\\\]\$_SDFFE_PN0P_"]]
}
for {set bit 3} {$bit < 8} {incr bit} {
  dict set ports "_high:stg_space_n\[$bit\]" [lindex $space_nets [expr {$bit - 3}]]
}
dict set ports out_valid_n [output_net [flop {out_valid$_SDFF_PN0_}]]

# The reset comes from the buffer of reset_n's tree nearest the new flops,
# since its root net already spans the lane.
set anchor [flop {stg_space\[3\]$_SDFF_PP0_}]
set anchor_box [$anchor getBBox]
set anchor_x [$anchor_box xMin]
set anchor_y [$anchor_box yMin]

# The release engine's loads of the threshold term, behind the buffers that
# carry it there from beside the output queue, mark the compare's spot.
proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}
set loads [input_terms $stall_net]
while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set stall_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set loads [input_terms $stall_net]
}
set compare_box [[[lindex $loads 0] getInst] getBBox]
set compare_x [$compare_box xMin]
set compare_y [$compare_box yMin]

# The new flops stand beside the compare, on the clock leaf, scan enable and
# chain of the nearest scan flop there whose output the ECO logic does not
# read and whose clock comes from stg_space[3]'s clock port through buffers
# alone, so that no flop of the term drives a new long wire. A leaf behind a
# clock gate would hold the new flops with the gated registers (the first
# try took a beat buffer entry's leaf, and sign-off's equiv check found
# stg_space[2:0] differing).
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1} {
        return [[lindex $bterms 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set anchor_root [clock_root [[$anchor findITerm CLK] getNet]]
if {$anchor_root eq ""} {
  fail "stg_space\[3\]'s clock does not reach a port through buffers alone"
}
set port_nets [lmap net [dict values $ports] {$net getName}]
set neighbor ""
set best_distance -1
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL" || [$qn getName] in $port_nets} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - $compare_x) + abs([$box yMin] - $compare_y)}]
  if {($best_distance < 0 || $distance < $best_distance) && [clock_root [[$inst findITerm CLK] getNet]] eq $anchor_root} {
    set best_distance $distance
    set neighbor $inst
  }
}
if {$neighbor eq ""} {
  fail "no scan flop near the release engine"
}
set neighbor_name [$neighbor getName]
puts "Neighbor: $neighbor_name, [expr {$best_distance / 1000.0}] um from the compare's spot, clocked from $anchor_root through buffers"
set reset_net [output_net [flop {reset_n$_DFF_P_}]]
set tree [list $reset_net]
set best_distance -1
while {[llength $tree]} {
  set net [lindex $tree 0]
  set tree [lrange $tree 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $anchor_x) + abs([$box yMin] - $anchor_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      dict set ports reset $net
    }
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      lappend tree [[[$term getInst] findITerm Y] getNet]
    }
  }
}
puts "Reset for the new flops: [[dict get $ports reset] getName], [expr {$best_distance / 1000.0}] um from stg_space\[3\]"

# three flops for stg_space[2:0], on the neighbor's clock leaf and scan enable
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set clock_net [[$neighbor findITerm CLK] getNet]
set scan_enable_net [[$neighbor findITerm SE] getNet]
set new_insts {}
set new_flops {}
for {set bit 0} {$bit < 3} {incr bit} {
  set inst [odb::dbInst_create $block $flop_master "stg_space\\\[$bit\\\]\$_SDFF_PP0_"]
  set output [odb::dbNet_create $block eco_a_stg_space_n_$bit]
  set input [odb::dbNet_create $block eco_a_stg_space_next_$bit]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $scan_enable_net
  [$inst findITerm QN] connect $output
  [$inst findITerm D] connect $input
  dict set ports "stg_space_n\[$bit\]" $output
  dict set ports "stg_space_next\[$bit\]" $input
  lappend new_insts $inst
  lappend new_flops $inst
}

# Scan: the new flops follow the neighbor in its chain.
set chain_net [output_net $neighbor]
set successors {}
foreach term [$chain_net getITerms] {
  if {[[$term getMTerm] getName] eq "SI"} {
    lappend successors $term
  }
}
if {[llength $successors] != 1} {
  fail "$neighbor_name feeds [llength $successors] scan inputs, expected one"
}
set successor [lindex $successors 0]
$successor disconnect
$successor connect [dict get $ports "stg_space_n\[2\]"]
[[lindex $new_flops 0] findITerm SI] connect $chain_net
[[lindex $new_flops 1] findITerm SI] connect [dict get $ports "stg_space_n\[0\]"]
[[lindex $new_flops 2] findITerm SI] connect [dict get $ports "stg_space_n\[1\]"]
puts "Scan: stg_space\[0:2\] between $neighbor_name and [[$successor getInst] getName]"

# The threshold gate and the buffer behind it stay beside the output queue
# and now drive only zero_high. The loads of the buffer's net in the release
# engine move to the ECO logic's output, and the compare with the new flops
# lies beside them: on the ninth pass's lane, a compare there fed by the flops
# from 66 um away missed by 83 to 110 ps on the global routes, since each
# QN drove the long wire itself.
set short_net [odb::dbNet_create $block eco_a_short_space]
set moved_loads {}
foreach term $loads {
  $term disconnect
  $term connect $short_net
  lappend moved_loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
puts "Release threshold: [$stall_net getName] now feeds the ECO logic only; [join $moved_loads {, }] moved to [$short_net getName]"
set removed_names {}
dict set ports zero_high $stall_net
dict set ports short_space $short_net
set stall_name [$short_net getName]

set touched [list $stall_net $short_net $chain_net $clock_net $scan_enable_net [dict get $ports reset] {*}$space_nets]
set internal [dict create]
set drivers [dict create]
# high_eight crosses from beside the stg_space flops to the compare through
# a buffer of its own.
set high_local [odb::dbNet_create $block eco_a_high_eight_local]
set high_net [odb::dbNet_create $block eco_a_high_eight]
set high_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] eco_a_high_eight_buf]
[$high_buffer findITerm A] connect $high_local
[$high_buffer findITerm Y] connect $high_net
lappend new_insts $high_buffer
dict set ports _high:high_eight_local $high_local
dict set ports high_eight $high_net
foreach cell $cone_cells {
  lassign $cell tag master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name for the ECO logic"
  }
  set inst [odb::dbInst_create $block $master "eco_a$tag[string trimright $name _]"]
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if {$tag ne "" && [dict exists $ports $tag:$net_name]} {
      set net [dict get $ports $tag:$net_name]
      if {$net ni [list $high_local]} {
        lappend touched $net
      }
    } elseif {$tag eq "" && [dict exists $ports $net_name]} {
      set net [dict get $ports $net_name]
      if {$net ni [list $high_net]} {
        lappend touched $net
      }
    } elseif {[dict exists $internal $tag$net_name]} {
      set net [dict get $internal $tag$net_name]
    } elseif {[regexp {^_\d+_$} $net_name]} {
      set net [odb::dbNet_create $block eco_a${tag}_net[string trimright $net_name _]]
      dict set internal $tag$net_name $net
    } else {
      fail "ECO logic pin $name/$pin on $net_name, which is neither a port nor a wire"
    }
    set term [$inst findITerm $pin]
    $term connect $net
    if {[$term isOutputSignal]} {
      dict set drivers [$net getName] $inst
    }
  }
}
foreach net [list $short_net {*}[lmap bit {0 1 2} {dict get $ports "stg_space_next\[$bit\]"}]] {
  if {![dict exists $drivers [$net getName]]} {
    fail "the ECO logic does not drive [$net getName]"
  }
}
set touched [lsort -unique $touched]
# Late enable (ECO_A_LATE_ENABLE=1). The release-stall term reaches
# count_released through the throttle gate and then through the OR gates
# that start the increment's carry chain, whose twelve OR levels it then
# rippled through: -75.3 ps on the tenth pass's routed ECO, where the
# compare's inputs arrive within 30 to 60 ps of the time the term had to
# be ready, so no shallower compare closes it (runs/eleventh_pass.rst).
# The chain's entry gates now read a copy of the throttle without the term,
# and the term joins again by an OR on each chain net where that net leaves
# the OR gates and buffers. Every gate from the throttle to those exits is
# an OR or a buffer, so each exit net equals the same net without the term,
# ORed with the term: the function is unchanged, and the term's own path is
# one buffer, one OR and the bit's own gates.
set late_spots [dict create]
proc late_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}
proc late_sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}
proc late_or {inst} {
  regexp {^(OR[2-5]x\d+|BUFx\d+f?)_ASAP7} [[$inst getMaster] getName]
}
proc late_buffer {inst} {
  regexp {^BUFx\d+f?_ASAP7} [[$inst getMaster] getName]
}
# the registers that a net reaches through logic
proc late_ends {net} {
  set ends [dict create]
  set seen [dict create]
  set front [list $net]
  while {[llength $front]} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[late_sequential $inst]} {
        dict set ends [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set next [late_output $inst]
      if {$next ne "NULL"} {
        lappend front $next
      }
    }
  }
  return [dict keys $ends]
}
proc late_counter_only {net} {
  set ends [late_ends $net]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![string match {count_released\\\[*} $end]} {
      return 0
    }
  }
  return 1
}
if {[info exists ::env(ECO_A_LATE_ENABLE)] && $::env(ECO_A_LATE_ENABLE)} {
  # the throttle: the OR gate on the term whose output reaches count_released
  set throttle_inst {}
  foreach term [$short_net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^OR[2-5]x} [[$inst getMaster] getName]] && [lsearch -glob [late_ends [late_output $inst]] {count_released*}] >= 0} {
      lappend throttle_inst $inst
    }
  }
  if {[llength $throttle_inst] != 1} {
    fail "late enable: [llength $throttle_inst] OR gates on the term reach count_released, expected one"
  }
  set throttle_net [late_output $throttle_inst]
  set others {}
  foreach term [$throttle_inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne $short_net} {
      lappend others [$term getNet]
    }
  }
  set early_masters {1 {} 2 OR2x2_ASAP7_75t_L 3 OR3x1_ASAP7_75t_L 4 OR4x1_ASAP7_75t_L}
  if {![dict exists $early_masters [llength $others]]} {
    fail "late enable: the throttle [$throttle_inst getName] has [llength $others] other inputs"
  }
  set throttle_box [$throttle_inst getBBox]
  if {[llength $others] == 1} {
    set early_net [lindex $others 0]
  } else {
    set early_inst [odb::dbInst_create $block [$db findMaster [dict get $early_masters [llength $others]]] eco_a_late_throttle]
    set early_net [odb::dbNet_create $block eco_a_late_throttle]
    foreach net $others pin {A B C D} {
      if {$net ne ""} {
        [$early_inst findITerm $pin] connect $net
        lappend touched $net
      }
    }
    [$early_inst findITerm Y] connect $early_net
    lappend new_insts $early_inst
    dict set late_spots $early_inst [list [$throttle_box xMin] [$throttle_box yMin]]
  }
  # the throttle and its buffered copies, and the gates on them that lead
  # to count_released alone: the chain's entries
  set copies [list $throttle_net]
  set front [list $throttle_net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [late_buffer [$term getInst]]} {
        set next [late_output [$term getInst]]
        lappend copies $next
        lappend front $next
      }
    }
  }
  set entries {}
  foreach net $copies {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [late_buffer $inst] || [late_sequential $inst]} {
        continue
      }
      if {[late_counter_only [late_output $inst]]} {
        if {![late_or $inst]} {
          fail "late enable: the chain's entry [$inst getName] is no OR gate"
        }
        lappend entries $term
      }
    }
  }
  if {![llength $entries]} {
    fail "late enable: no gate on the throttle leads to count_released alone"
  }
  # the chain: OR gates and buffers onward from the entries; its exits are
  # every other load of its nets
  set chain_nets [dict create]
  set front {}
  foreach term $entries {
    lappend touched [$term getNet]
    $term disconnect
    $term connect $early_net
    set net [late_output [$term getInst]]
    dict set chain_nets [$net getName] $net
    lappend front $net
  }
  set exits [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![late_sequential $inst] && [late_or $inst]} {
        set next [late_output $inst]
        if {![dict exists $chain_nets [$next getName]]} {
          dict set chain_nets [$next getName] $next
          lappend front $next
        }
      } else {
        dict lappend exits [$net getName] $term
      }
    }
  }
  # the term's copy for the exits, and one OR a chain net at its exits
  set late_buffer_inst [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] eco_a_late_buf]
  set late_net [odb::dbNet_create $block eco_a_late_term]
  [$late_buffer_inst findITerm A] connect $short_net
  [$late_buffer_inst findITerm Y] connect $late_net
  lappend new_insts $late_buffer_inst
  set index 0
  dict for {name terms} $exits {
    set net [dict get $chain_nets $name]
    set inst [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_L] eco_a_late_or_$index]
    set joined [odb::dbNet_create $block eco_a_late_or_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm B] connect $late_net
    [$inst findITerm Y] connect $joined
    foreach term $terms {
      $term disconnect
      $term connect $joined
    }
    lappend touched $net
    lappend new_insts $inst
    set box [[[lindex $terms 0] getInst] getBBox]
    dict set late_spots $inst [list [$box xMin] [$box yMin]]
    incr index
  }
  # The buffer stands at the compare's spot, so that the compare's last
  # gate sees one short wire more; a first try with the buffer among the
  # exits put 8 fF on that gate and cost it 28 ps at global route.
  dict set late_spots $late_buffer_inst [list $compare_x $compare_y]
  set touched [lsort -unique $touched]
  puts "Late enable: [llength $entries] chain entries on [$early_net getName] beside [$throttle_inst getName], [dict size $chain_nets] chain nets, $index ORs at their exits behind [$late_buffer_inst getName]"
}
puts "ECO: [llength $new_insts] cells added ([llength $new_flops] flops), [llength $removed_names] removed, [llength $touched] routed nets changed, now driving $stall_name"

# The compare and the new flops go beside the release engine's loads, and
# the subtraction beside stg_space[3], next to the output queue's flops that
# it reads. The compare is found backwards from its output.
set compare {}
set pending [list [dict get $drivers [$short_net getName]]]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$inst in $compare} {
    continue
  }
  lappend compare $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL" && [dict exists $drivers [$net getName]]} {
      lappend pending [dict get $drivers [$net getName]]
    }
  }
}
set home [dict create]
foreach inst $new_insts {
  if {[dict exists $late_spots $inst]} {
    $inst setLocation {*}[dict get $late_spots $inst]
  } elseif {$inst in $compare || $inst in $new_flops} {
    $inst setLocation $compare_x $compare_y
  } else {
    $inst setLocation $anchor_x $anchor_y
  }
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  dict set home $inst [list [$box xMin] [$box yMin]]
}
puts "Placement: [llength $compare] cells and [llength $new_flops] flops at the release engine, [dict size $late_spots] of the late enable beside the gates they serve, [expr {[llength $new_insts] - [llength $compare] - [llength $new_flops] - [dict size $late_spots]}] at stg_space\[3\]"

# Fill near both spots makes room; every other cell is locked while the
# new ones are legalized.
set dbu [$block getDbUnitsPerMicron]
set window_x [expr {8 * $dbu}]
set window_y [expr {2 * $dbu}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach {x y} [list $compare_x $compare_y $anchor_x $anchor_y {*}[concat {*}[dict values $late_spots]]] {
    if {abs([$box xMin] - $x) < $window_x && abs([$box yMin] - $y) < $window_y} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[catch {detailed_placement} message]} {
  fail "legalization of the ECO cells: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $new_insts {
  set box [$inst getBBox]
  lassign [dict get $home $inst] x y
  set moved [expr {max($moved, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
}
puts "Placement: $fill_removed fill cells taken out, new cells at most [expr {$moved / double($dbu)}] um from their spot"

set fillers {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_A_FILL_ $fillers
global_connect
if {[catch {check_placement -verbose -report_file_name $out/reports/eco_check_placement.rpt} message]} {
  fail "placement is not legal after the ECO: $message"
}

# routing of the changed nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# counts against 2% of the level
set report [open $out/reports/eco_counts.txt w]
puts $report [format "%-16s %d" level_cells $level_cells]
puts $report [format "%-16s %d" cells_added [llength $new_insts]]
puts $report [format "%-16s %d" flops_added [llength $new_flops]]
puts $report [format "%-16s %d" cells_removed [llength $removed_names]]
puts $report [format "%-16s %d" cells_moved 0]
puts $report [format "%-16s %d" fill_replaced $fill_removed]
puts $report [format "%-16s %d" nets_changed [llength $touched]]
puts $report [format "%-16s %.2f" changed_pct [expr {100.0 * ([llength $new_insts] + [llength $removed_names]) / $level_cells}]]
close $report

set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $physical [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/eco.v

# The changed nets have global routes only at this point, and the database
# is kept as such.
write_db $out/eco_grt.odb
write_def $out/eco_grt.def
estimate_parasitics -global_routing
if {[catch {stall_timing global_route} message]} {
  fail "timing on the global routes: $message"
}
if {$::env(ECO_DETAILED_ROUTE) eq "0"} {
  puts "ECO done at global routing: [llength $new_insts] cells added, [llength $removed_names] removed, none moved, of $level_cells"
  exit
}

set signal_layers $::env(SIGNAL_LAYERS)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock M4-[lindex $signal_layers end]
# The start layout carries the violations of its own route, so the router
# stops after its first pass, which routes the changed nets. On the first
# pass's layout it stopped on an untouched pin with no access point
# (DRT-1231, out_data[107]), whose net then loses its wires as well and
# is routed again (eco_detailed_route in eco_route.tcl).
source $flow/eco_route.tcl
eco_detailed_route $block 4 -output_drc $out/reports/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed -verbose]} {
  fail "nets are left unrouted after the ECO"
}
write_db $out/eco.odb
write_def $out/eco.def

# timing after the change, on parasitics of the patched layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco.spef
}
if {[catch {stall_timing after} message]} {
  fail "timing after the change: $message"
}
report_checks -path_delay max -scenes slow -through [get_nets eco_a_stg_space_next_*] > $out/reports/eco_timing_new_flops.txt
puts "ECO done: [llength $new_insts] cells added, [llength $removed_names] removed, none moved, of $level_cells"
