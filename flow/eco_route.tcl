# Detailed route of a patched layout. The router can stop on a pin of a net
# that the patch never touched, with no access point left to it (DRT-1231);
# that net then loses its wires as well, keeping its guides, and the route
# is run again, at most `tries` times, and then once more with every signal
# wire destroyed. Any other error fails the stage.
proc eco_detailed_route {block tries args} {
  for {set try 1} {$try <= $tries} {incr try} {
    # The router prints the pins without access but returns only the code,
    # so its printed lines are kept as well and read for them (on the top's
    # repair route and change order B it named one pin, on the lane's
    # repaired route three).
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set printed [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pin_names {}
    foreach {- pin_name} [regexp -all -inline {Pin (\S+) does not have access point} "$message\n$printed"] {
      if {$pin_name ni $pin_names} {
        lappend pin_names $pin_name
      }
    }
    if {[llength $pin_names] == 0} {
      if {[string match *DRT-1231* $message]} {
        puts "ECO route try $try stopped on pins without access (DRT-1231), none named in the router's output"
        break
      }
      fail "detailed route: $message"
    }
    foreach pin_name $pin_names {
      # the router gives the database's name, brackets escaped
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL"} {
        fail "detailed route: DRT-1231 names $pin_name, which the database does not hold"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "detailed route: DRT-1231 names $pin_name, which is on no net"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO route try $try stopped at $pin_name (DRT-1231): wires of [$net getName] destroyed, routing again"
    }
  }
  # Still stopped: every signal wire goes, the guides stay, and the level is
  # routed once more in full.
  puts "ECO route: still stopped on pins without access after try [expr {min($try, $tries)}], all signal wires destroyed, routing again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {detailed_route {*}$args} message]} {
    fail "detailed route after all wires were destroyed: $message"
  }
}

# An instance that shares its name with a net (the floorplan's tie cells)
# makes the parasitics and the netlist unreadable for that net, so such
# instances take the suffix _cell. The same names come out in every session
# that reads the same database.
proc rename_net_named_insts {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      set new_name ${name}_cell
      while {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
        append new_name _
      }
      if {![$inst rename $new_name]} {
        fail "could not rename instance $name, whose name a net shares"
      }
      incr renamed
    }
  }
  return $renamed
}

# Nets of the violations that a route left, from its report (-output_drc:
# a marker is a "violation type:" line, a "srcs:" line, an optional
# "comment:" line and a "bbox = ... on Layer" line). A pin whose standing wires are in such a violation can be left
# without an access point when the level is routed again around them
# (DRT-1231): on the eighth pass's lane, a detailed route run again on its
# own routed database stopped on six flop pins whose access the old wires
# blocked. These nets lose their wires, keep their guides, and are routed
# again with the changed ones. Returns the number of nets whose wires were
# destroyed. An unreadable report, or a pin that the database lacks, fails
# the stage; a named net that a repair since the route has taken out is
# counted in the printed line.
proc destroy_violation_nets {block report} {
  if {![file readable $report]} {
    fail "no violation report of the route ($report)"
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set names [dict create]
  set markers 0
  set field 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    switch $field {
      0 {
        if {![regexp {^violation type:} $line]} {
          fail "violation report $report, line $number: expected a violation type, read: $line"
        }
      }
      1 {
        if {![regexp {^srcs:(.*)$} $line - sources]} {
          fail "violation report $report, line $number: expected the sources, read: $line"
        }
        # split at white space: read as a Tcl list, a bracketed name
        # would lose the backslashes that the database's name has
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^([a-z]+):(.*)$} $source - kind name]} {
            switch $kind {
              net {dict set names $name 1}
              iterm {dict set names "iterm $name" 1}
              inst - bterm - obs - blockage {}
              default {
                fail "violation report $report, line $number: unknown source kind $kind"
              }
            }
          } else {
            dict set names $source 1
          }
        }
      }
      2 {
        # the router may add a comment line ahead of the box
        if {[regexp {^comment:} $line]} {
          continue
        }
        if {![regexp {^bbox = } $line]} {
          fail "violation report $report, line $number: expected a box, read: $line"
        }
        incr markers
      }
    }
    set field [expr {($field + 1) % 3}]
  }
  if {$field != 0} {
    fail "violation report $report ends inside a marker"
  }
  set destroyed 0
  set missing 0
  set seen [dict create]
  foreach name [dict keys $names] {
    if {[string match "iterm *" $name]} {
      set pin [string range $name 6 end]
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        fail "violation report $report names pin $pin, which the database does not hold"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        # a net that a repair since the route has taken out
        incr missing
        if {$missing <= 20} {
          puts "Violation nets: $name is not in the database"
        }
        continue
      }
    }
    if {[$net isSpecial] || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  # names that match no net at all mean that the report's names are not
  # the database's
  if {$missing > 0 && [dict size $seen] == 0} {
    fail "violation report $report: none of its $missing net names is in the database"
  }
  puts "Violation nets: $markers markers in $report, [dict size $seen] signal nets named, wires of $destroyed destroyed, $missing names no longer in the database"
  return $destroyed
}

# Nets of the cells beside the changed ones. The router works out a pin's
# access points with the cells on either side of it, and a cell that the
# repair put or resized next to an untouched one can leave that cell's pin
# without access under the wires that it kept (DRT-1231): on the lane of
# this pass, with a route of no violation, the first repaired route
# stopped so on a scan flop's SE pin about eight minutes into its pass.
# Every signal net of a cell within `margin` um beside a changed cell, in
# its row or the rows above and below, loses its wires and keeps its
# guides, so that its pins are reached afresh. Fill is passed over.
# Returns the number of nets whose wires were destroyed.
proc destroy_neighbour_nets {block changed_insts margin} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set bucket [expr {2 * $dbu}]
  set grid [dict create]
  set row_height 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {$row_height == 0 && [$master getType] eq "CORE"} {
      set row_height [$master getHeight]
    }
    for {set b [expr {[$box xMin] / $bucket}]} {$b <= [$box xMax] / $bucket} {incr b} {
      dict lappend grid [list [$box yMin] $b] $inst
    }
  }
  if {$row_height == 0} {
    fail "no core cell found to take the row height from"
  }
  set changed [dict create]
  foreach inst $changed_insts {
    dict set changed [$inst getName] 1
  }
  set neighbours [dict create]
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      for {set b [expr {$left / $bucket}]} {$b <= $right / $bucket} {incr b} {
        if {![dict exists $grid [list $y $b]]} {
          continue
        }
        foreach other [dict get $grid [list $y $b]] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $left || [$other_box xMin] > $right} {
            continue
          }
          if {![dict exists $changed [$other getName]]} {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }
  set destroyed 0
  set seen [dict create]
  dict for {name other} $neighbours {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "Neighbour nets: [dict size $neighbours] cells within $margin um of [llength $changed_insts] changed ones, wires of $destroyed nets destroyed"
  return $destroyed
}
