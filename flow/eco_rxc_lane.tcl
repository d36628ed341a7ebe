# Change order A on the routed lane: the release waits only while staging
# space is under the next fragment's beat count
source $::env(FLOW_DIR)/setup.tcl
set start_db $::env(ECO_START)
set start_spef $::env(ECO_SPEF)
file mkdir $out/logs

# ECO logic
# The release-stall term is a register loaded from the next values of both
# operands. The D nets of stg_space come too late for a compare after them,
# so the space is computed again from the output queue's flops, whose QN the
# cone reads, as SDFHx1 has no Q. That cone stands beside stg_space[3] and
# hands on the low four bits of the next space, whether the bits above them
# are zero, and whether the next space is cleared (reset or a negative
# space). The compare with r_beats's next value and the register stand
# beside the release engine, where the D nets of r_beats are.
set cones [dict create]
dict set cones {} {module rxc_lane_eco_a (
  input  [7:0] free_entries_n,
  input  [2:0] presented_n,
  input        out_valid_n,
  input  [6:0] held_n,
  input        reset,
  output [3:0] space_low_local,
  output       high_zero_local,
  output       cleared_local
);
  wire [2:0] uncounted = {2'd0, ~out_valid_n} + {2'd0, ~presented_n[0]} + {2'd0, ~presented_n[1]} + {2'd0, ~presented_n[2]};
  wire [8:0] credit = {1'b0, ~free_entries_n} - {6'd0, uncounted};
  wire [8:0] space = credit - {2'd0, ~held_n};
  assign space_low_local = space[3:0];
  assign high_zero_local = ~|space[7:4];
  assign cleared_local = reset | space[8];
endmodule}
dict set cones _final {module rxc_lane_eco_a_final (
  input  [3:0] space_low,
  input        high_zero,
  input        cleared,
  input  [3:0] r_beats_next,
  output       short_space_next
);
  assign short_space_next = cleared ? |r_beats_next : high_zero & (space_low < r_beats_next);
endmodule}
# abc's delay target for each cone, in ps: the subtraction is mapped for
# speed, since abc would otherwise take the period and save area.
set cone_delay [dict create {} 250 _final 100]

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
      abc -D [dict get $cone_delay $tag] $liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*;\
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
  if {[info exists ::register_pin]} {
    tee -quiet -append -file $report "report_checks -path_delay max -scenes slow -to [get_pins $::register_pin] -format full_clock_expanded -fields {slew cap fanout}"
    tee -quiet -append -file $report "report_checks -path_delay min -scenes fast -to [get_pins $::register_pin]"
    tee -quiet -append -file $report "report_checks -path_delay max -scenes slow -through {[get_nets {eco_a_space_low_? eco_a_high_zero eco_a_cleared}]} -fields {slew cap fanout}"
    set register_slack [[lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $::register_pin]] 0] slack]
    set register_hold [[lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $::register_pin]] 0] slack]
    puts [format "Timing %-6s setup into the release-stall register %8.1f ps, hold %.1f ps" $stage [expr {$register_slack * 1e12}] [expr {$register_hold * 1e12}]]
  }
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
dict set ports out_valid_n [output_net [flop {out_valid$_SDFF_PN0_}]]
for {set bit 0} {$bit < 4} {incr bit} {
  set inst [flop "u_front.u_release.r_beats\\\[$bit\\\]\$_SDFFE_PN0P_"]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no D net"
  }
  dict set ports "_final:r_beats_next\[$bit\]" $net
}

# The subtraction goes beside stg_space[3], next to the output queue's flops
# that it reads.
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

# The register stands beside the compare, on the clock leaf, scan enable
# and chain of the nearest scan flop there whose clock comes from
# stg_space[3]'s clock port through buffers alone. A leaf behind a clock
# gate would hold the register with the gated flops (a beat buffer entry's
# leaf once made the ECO's flops differ in sign-off's equiv check).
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
set neighbor ""
set best_distance -1
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm QN] getNet] eq "NULL"} {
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

# The reset comes from the buffer of reset_n's tree nearest stg_space[3],
# since its root net already spans the lane.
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
puts "Reset for the subtraction: [[dict get $ports reset] getName], [expr {$best_distance / 1000.0}] um from stg_space\[3\]"

set new_insts {}
set new_flops {}
set new_nets {}
set crossing {}

# The subtraction's six outputs cross to the compare behind buffers of their
# own beside it.
set crossing_names {space_low[0] space_low[1] space_low[2] space_low[3] high_zero cleared}
foreach name $crossing_names {
  regsub {\[(\d)\]} $name {_\1} base
  set local [odb::dbNet_create $block eco_a_${base}_local]
  set net [odb::dbNet_create $block eco_a_$base]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] eco_a_${base}_buf]
  [$buffer findITerm A] connect $local
  [$buffer findITerm Y] connect $net
  dict set ports [regsub {^(\w+)} $name {\1_local}] $local
  dict set ports _final:$name $net
  lappend new_nets $local $net
  lappend new_insts $buffer
  lappend crossing $buffer
}

# the release-stall register, named as synthesis of the patched tree names
# it, on the neighbor's clock leaf and scan enable
set register [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_front.u_release.short_space$_DFF_P_}]
set next_net [odb::dbNet_create $block eco_a_short_space_next]
set register_net [odb::dbNet_create $block eco_a_short_space_n]
set clock_net [[$neighbor findITerm CLK] getNet]
set scan_enable_net [[$neighbor findITerm SE] getNet]
[$register findITerm CLK] connect $clock_net
[$register findITerm SE] connect $scan_enable_net
[$register findITerm D] connect $next_net
[$register findITerm QN] connect $register_net
dict set ports _final:short_space_next $next_net
lappend new_nets $next_net $register_net
lappend new_insts $register
lappend new_flops $register
set register_pin "[$register getName]/D"

# Scan: the register follows the neighbor in its chain.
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
$successor connect $register_net
[$register findITerm SI] connect $chain_net
puts "Scan: [$register getName] between $neighbor_name and [[$successor getInst] getName]"

# QN holds the inverted term, and an inverter beside the register drives the
# release engine's loads, which leave the threshold gate's buffered net. The
# threshold gate, its buffer and stg_space[7:3] stay in place unread, so
# that no base cell or clock sink moves.
set short_net [odb::dbNet_create $block eco_a_short_space]
set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_L] eco_a_short_space_inv]
[$inverter findITerm A] connect $register_net
[$inverter findITerm Y] connect $short_net
lappend new_insts $inverter
set moved_loads {}
foreach term $loads {
  $term disconnect
  $term connect $short_net
  lappend moved_loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
puts "Release threshold: [$stall_net getName] is no longer read; [join $moved_loads {, }] moved to [$short_net getName]"
set removed_names {}
set stall_name [$short_net getName]
set touched [list $stall_net $short_net $chain_net $clock_net $scan_enable_net]

set internal [dict create]
set drivers [dict create]
set release_side [list $register $inverter]
foreach cell $cone_cells {
  lassign $cell tag master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name for the ECO logic"
  }
  set inst [odb::dbInst_create $block $master "eco_a$tag[string trimright $name _]"]
  lappend new_insts $inst
  if {$tag eq "_final"} {
    lappend release_side $inst
  }
  foreach {pin net_name} $connections {
    set key [expr {$tag eq "" ? $net_name : "$tag:$net_name"}]
    if {[dict exists $ports $key]} {
      set net [dict get $ports $key]
      if {$net ni $new_nets} {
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
foreach net [list $next_net {*}[lmap buffer $crossing {[$buffer findITerm A] getNet}]] {
  if {![dict exists $drivers [$net getName]]} {
    fail "the ECO logic does not drive [$net getName]"
  }
}
set touched [lsort -unique $touched]
# Late enable (ECO_A_LATE_ENABLE=1). The release-stall term reaches
# count_released through the throttle gate and then through the OR gates
# that start the increment's carry chain, twelve OR levels in all. With the
# term out of a compare that cost -75.3 ps on the tenth pass's routed ECO;
# from the register it leaves slack there, and the option stays off.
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

# The compare, the register and its inverter go beside the release engine's
# loads, the subtraction and its buffers beside stg_space[3].
set home [dict create]
foreach inst $new_insts {
  if {[dict exists $late_spots $inst]} {
    $inst setLocation {*}[dict get $late_spots $inst]
  } elseif {$inst in $release_side} {
    $inst setLocation $compare_x $compare_y
  } else {
    $inst setLocation $anchor_x $anchor_y
  }
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  dict set home $inst [list [$box xMin] [$box yMin]]
}
puts "Placement: [llength $release_side] cells at the release engine ([llength $new_flops] flop), [expr {[llength $new_insts] - [llength $release_side] - [dict size $late_spots]}] at stg_space\[3\], [dict size $late_spots] of the late enable beside the gates they serve"

# Fill near each spot makes room; every other cell is locked while the new
# ones are legalized.
set dbu [$block getDbUnitsPerMicron]
set window_x [expr {8 * $dbu}]
set window_y [expr {2 * $dbu}]
set fill_removed 0
set spots [list $compare_x $compare_y $anchor_x $anchor_y {*}[concat {*}[dict values $late_spots]]]
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach {x y} $spots {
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
# On the first pass's layout the router stopped on an untouched pin with no
# access point (DRT-1231, out_data[107]), whose net then loses its wires as
# well and is routed again (eco_detailed_route in eco_route.tcl).
source $flow/eco_route.tcl
# The start layout's own violations (the report of the route that made it,
# ECO_VIOLATIONS): their nets lose their wires and keep their guides, since
# the earlier tries stopped on pins of untouched flops (DRT-1231), each
# after most of a first pass over the whole lane.
if {[info exists ::env(ECO_VIOLATIONS)] && $::env(ECO_VIOLATIONS) ne ""} {
  destroy_violation_nets $block $::env(ECO_VIOLATIONS)
}
# and so do the nets of the cells beside the added ones (eco_route.tcl)
destroy_neighbour_nets $block $new_insts 0.3
# ECO_ROUTE_ITERATIONS, when set, bounds the router's passes; empty, the
# route runs until it leaves no violation, since a violation left in the
# layout is a fault in the final GDS (a gap under the minimum spacing
# among them).
set iteration_args {}
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  set iteration_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
}
eco_detailed_route $block 4 -output_drc $out/reports/eco_route_drc.rpt {*}$iteration_args -verbose 1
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
report_checks -path_delay max -scenes slow -through [get_nets {eco_a_space_low_? eco_a_high_zero eco_a_cleared}] > $out/reports/eco_timing_compare.txt
puts "ECO done: [llength $new_insts] cells added, [llength $removed_names] removed, none moved, of $level_cells"
