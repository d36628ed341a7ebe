# Pin order of a level from its database, one line a signal pin (openroad)

proc fail {message} {
  puts "PIN-ORDER-ERROR: $message"
  exit 1
}

foreach variable {PIN_ORDER_DB PIN_ORDER_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set database $::env(PIN_ORDER_DB)
set order_file $::env(PIN_ORDER_FILE)
if {![file isfile $database]} {
  fail "no database $database"
}

# A DEF is read with the technology LEF alone, which is enough for the bad
# cases because they hold no cells.
if {[string match *.odb $database]} {
  set status [catch {read_db $database} message]
} else {
  set status [catch {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_def $database
  } message]
}
if {$status} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Each pin must touch exactly one die edge. A corner pin is refused too,
# because its side is ambiguous to the level above.
set lines {}
set faults {}
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    lappend faults "$name has no pin shape"
    continue
  }

  set edges {}
  set layers {}
  set x_low {}
  set x_high {}
  set y_low {}
  set y_high {}
  foreach box $boxes {
    set touched {}
    if {[$box yMax] >= [$die yMax]} { lappend touched north }
    if {[$box xMax] >= [$die xMax]} { lappend touched east }
    if {[$box yMin] <= [$die yMin]} { lappend touched south }
    if {[$box xMin] <= [$die xMin]} { lappend touched west }
    if {[llength $touched] != 1} {
      lappend edges [expr {[llength $touched] ? "corner" : "none"}]
    } else {
      lappend edges [lindex $touched 0]
    }
    lappend layers [[$box getTechLayer] getName]
    lappend x_low [$box xMin]
    lappend x_high [$box xMax]
    lappend y_low [$box yMin]
    lappend y_high [$box yMax]
  }
  set edges [lsort -unique $edges]
  if {"none" in $edges} {
    lappend faults "$name lies off every edge"
    continue
  }
  if {"corner" in $edges} {
    lappend faults "$name stands on a corner"
    continue
  }
  if {[llength $edges] > 1} {
    lappend faults "$name has shapes on the edges [join $edges {, }]"
    continue
  }

  set edge [lindex $edges 0]
  set x [expr {([tcl::mathfunc::min {*}$x_low] + [tcl::mathfunc::max {*}$x_high]) / 2.0 / $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$y_low] + [tcl::mathfunc::max {*}$y_high]) / 2.0 / $dbu}]
  set position [expr {$edge in {north south} ? $x : $y}]
  set direction [string tolower [$bterm getIoType]]
  lappend lines [list $edge $position $name $direction [join [lsort -unique $layers] ,] $x $y]
}

if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  fail "[llength $faults] pins of [$block getName] are not on one edge"
}
if {![llength $lines]} {
  fail "[$block getName] in $database has no signal pins"
}

# north, east, south, west, each along its edge
set rank {north 0 east 1 south 2 west 3}
set keyed {}
foreach line $lines {
  lappend keyed [list [dict get $rank [lindex $line 0]] {*}$line]
}
set sorted [lsort -index 2 -real [lsort -index 3 -dictionary $keyed]]
set sorted [lsort -index 0 -integer $sorted]

set handle [open $order_file.part w]
puts $handle [format "%-24s %-9s %-6s %-6s %10s %10s" pin direction edge layer x_um y_um]
foreach line $sorted {
  lassign $line - edge - name direction layer x y
  puts $handle [format "%-24s %-9s %-6s %-6s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $handle
file rename -force $order_file.part $order_file

set counts {}
foreach edge {north east south west} {
  set count [llength [lsearch -all -index 1 $sorted $edge]]
  if {$count} {
    lappend counts "$count $edge"
  }
}
puts "pin_order: [llength $sorted] signal pins of [$block getName] ([join $counts {, }]), $supplies supply pins left out, in $order_file"
