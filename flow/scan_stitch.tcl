# Scan chains, stitched by location after global placement
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# clock root of a flop, through the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Each domain is cut into as many strips by x as it has chains. Within a
# strip the chain runs from the north edge (scan_in) to the south edge
# (scan_out) in bands of 20 rows, alternating east and west.
set band [expr {20 * 0.27 * $dbu}]
set die_top [[$block getDieArea] yMax]
proc serpentine_key {x y} {
  set row [expr {int(($::die_top - $y) / $::band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}
set chains_file [open $out/reports/scan_chains.txt w]
puts $chains_file "# chain input output clock flops tail_cell"
set listing {}
set stitched 0
set hops 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    fail "no scan flops on $clock"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    # Flops on one clock gate's output share a leaf of the tree, so the
    # chain visits each gated group whole and the shift path between two
    # neighbours sees no skew. Groups are taken in the serpentine order of
    # their centres, and the flops of a group in their own.
    set groups {}
    foreach flop $strip {
      lassign $flop x y inst
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
    }
    set keyed {}
    dict for {net members} $groups {
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        incr sum_x [lindex $flop 0]
        incr sum_y [lindex $flop 1]
      }
      set count_members [llength $members]
      lappend keyed [list [serpentine_key [expr {$sum_x / $count_members}] [expr {$sum_y / $count_members}]] $members]
    }
    set order {}
    foreach entry [lsort -integer -index {0 0} [lsort -integer -index {0 1} $keyed]] {
      set inner {}
      foreach flop [lindex $entry 1] {
        lassign $flop x y inst
        lappend inner [list {*}[serpentine_key $x $y] $inst]
      }
      foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $inner]] {
        lappend order [lindex $flop 2]
      }
    }

    # A chain never ends on a synchronizer's first stage.
    if {[string match *meta* [[lindex $order end] getName]]} {
      set tail [lindex [lsearch -all -not -glob [lmap inst $order {$inst getName}] *meta*] end]
      if {$tail eq ""} {
        fail "chain $chain of $clock holds synchronizer stages only"
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    }

    set index [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$index\]"]
    set previous_inst ""
    foreach inst $order {
      # The top's ingress register drives the word trunks, whose nets are
      # held from repair (flow/gpl_rxc_top.tcl); its scan input joins them.
      set held [$previous isDoNotTouch]
      # A held net is never buffered, so a long hop of the chain from it
      # would load the trunk's start. Such a hop leaves from a buffer placed
      # beside the held net's driver, and repair can then buffer the hop.
      if {$held && $previous_inst ne ""} {
        lassign [$previous_inst getLocation] from_x from_y
        lassign [$inst getLocation] to_x to_y
        if {abs($to_x - $from_x) + abs($to_y - $from_y) > 20 * $dbu} {
          set hop [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_hop_[incr hops]]
          set hop_net [odb::dbNet_create $block scan_hop_${hops}_net]
          $previous setDoNotTouch 0
          [$hop findITerm A] connect $previous
          $previous setDoNotTouch 1
          [$hop findITerm Y] connect $hop_net
          $hop setLocation $from_x $from_y
          $hop setPlacementStatus PLACED
          set previous $hop_net
          set held 0
        }
      }
      if {$held} {
        $previous setDoNotTouch 0
      }
      [$inst findITerm SI] connect $previous
      if {$held} {
        $previous setDoNotTouch 1
      }
      set previous_inst $inst
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # SDFH has QN only, so each stage inverts. An odd chain ends on an
    # inverter and an even one on a buffer, so that every chain shifts its
    # input unchanged and scan_out never shares a functional net.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $out_port connect $out_net
    set length [llength $order]
    set driver [expr {$length % 2 ? "INVx1_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set tail_cell [odb::dbInst_create $block [$db findMaster $driver] "scan_out_driver_$index"]
    [$tail_cell findITerm A] connect $previous
    [$tail_cell findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $tail_cell setLocation $x $y
    $tail_cell setPlacementStatus PLACED
    puts $chains_file "chain $index scan_in\[$index\] scan_out\[$index\] $clock $length [expr {$length % 2 ? "inverter" : "buffer"}]"
    lappend listing $index [lmap inst $order {$inst getName}]
    incr stitched $length
  }
}
foreach {index names} $listing {
  puts $chains_file "\nflops $index"
  foreach name $names {
    puts $chains_file $name
  }
}
close $chains_file

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set swapped 0
foreach clock [dict keys $domains] {
  incr swapped [llength [dict get $domains $clock]]
}
if {$stitched != $swapped} {
  fail "$stitched flops stitched of $swapped"
}
puts "Scan stitch: $stitched flops in [expr {[llength $listing] / 2}] chains, $hops hops from held nets buffered"
