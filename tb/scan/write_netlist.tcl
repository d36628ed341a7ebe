# Netlist and chain listing of one database, for the shift benches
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
set block [ord::get_db_block]

# cells that pass a chain's bit on unchanged or inverted
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINVDC)} $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[repeater $driver] ne ""} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Every SI pin and scan output that a net reaches through repeaters, with
# the inversions on the way
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend loads [list flop $inst $inversions]
      } elseif {[set inverts [repeater $inst]] ne ""} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$inversions + $inverts}]
        }
      }
    }
  }
  return $loads
}

if {[catch {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  # Each chain is followed from its scan_in port, one SI pin at a time, to
  # the scan_out port of the same index.
  set table {}
  set listing {}
  set traced 0
  foreach {clock first count} $::env(SCAN_CHAINS) {
    for {set index $first} {$index < $first + $count} {incr index} {
      set port [$block findBTerm "scan_in\[$index\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$index\] is missing or drives nothing"
      }
      set net [$port getNet]
      set order {}
      set inversions 0
      set seen {}
      while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          error "chain $index: [llength $loads] scan loads after [llength $order] flops ([lmap load $loads {lindex $load 1}])"
        }
        lassign [lindex $loads 0] kind target step
        incr inversions $step
        if {$kind eq "port"} {
          if {$target ne "scan_out\[$index\]"} {
            error "chain $index ends on $target"
          }
          break
        }
        if {[dict exists $seen [$target getName]]} {
          error "chain $index: [$target getName] is reached twice"
        }
        dict set seen [$target getName] 1
        lappend order $target
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "chain $index: [$target getName] has no QN net"
        }
      }
      if {![llength $order]} {
        error "chain $index holds no flops"
      }

      set roots [lsort -unique [lmap inst $order {clock_root [[$inst findITerm CLK] getNet]}]]
      if {$roots ne [list $clock]} {
        error "chain $index is clocked by {$roots}, set out on $clock"
      }
      set length [llength $order]
      set tail [expr {($inversions - $length) % 2 ? "inverter" : "buffer"}]
      lappend table "chain $index scan_in\[$index\] scan_out\[$index\] $clock $length $tail"
      lappend listing $index [lmap inst $order {$inst getName}]
      incr traced $length
    }
  }
  if {$traced != $scan_flops} {
    error "$traced flops on the chains of $scan_flops scan flops"
  }

  set chains_file [open $::env(CHAINS) w]
  puts $chains_file "# chain input output clock flops tail_cell"
  puts $chains_file "database $::env(DATABASE_STAMP)"
  puts $chains_file [join $table "\n"]
  foreach {index names} $listing {
    puts $chains_file "\nflops $index"
    puts $chains_file [join $names "\n"]
  }
  close $chains_file
  puts "write_netlist: $traced flops in [llength $table] chains"

  # well taps, fillers and decaps, as in the flow's own netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
} message]} {
  puts "write_netlist: $message"
  exit 1
}
exit 0
