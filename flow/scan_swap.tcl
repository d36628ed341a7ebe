# Scan swap, with SI left open until the chains are stitched
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "scan_en has no net"
}

# dbInst swapMaster needs equal pin lists, so each flop is made anew under
# its own name and its nets are moved across.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops $inst SDFH${drive}_ASAP7_75t_$vt
  }
}
foreach {inst scan_name} $flops {
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    fail "no scan flop $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
set swapped [expr {[llength $flops] / 2}]

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "FLOW-ERROR: [$inst getName] has no scan twin"
    incr plain
  }
}
if {$plain} {
  fail "$plain flops left without scan"
}
puts "Scan swap: $swapped flops"
