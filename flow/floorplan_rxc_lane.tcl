# Lane macros and pins
set channel $::env(CHANNEL_WIDTH)

# The two macros of a reorder bank share their write enable, so a bank is
# found as the macros whose wen_in is on one net.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || ![string match u_front* [$inst getName]]} {
    continue
  }
  set enable [[$inst findITerm wen_in] getNet]
  dict lappend banks [$enable getName] $inst
}
if {[dict size $banks] != 4 || [llength [concat {*}[dict values $banks]]] != 8} {
  fail "expected 4 reorder banks of 2 macros, found $banks"
}

proc sorted_by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}]
}

# Reorder row along the south edge. In each bank the first macro is mirrored
# so that both face one channel, and the banks stand back to back.
set x $core_left
set y $core_bottom
set ordered {}
foreach members [dict values $banks] {
  set members [sorted_by_name $members]
  lappend ordered [list [[lindex $members 0] getName] $members]
}
foreach entry [lsort -dictionary -index 0 $ordered] {
  lassign [lindex $entry 1] west east
  set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  place_at $west $x $y MY
  lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
  place_at $east [expr {$x + $width + $channel}] $y R0
  set x [expr {$x + 2 * $width + $channel}]
}
set reorder_right $x

# The strip behind the last macro's back holds wires only, like a channel.
# Cells placed there to read that macro reached its pins round the whole
# macro, 10 to 15 times their pin spread, and held the worst setup paths.
if {$::env(POCKET_WIDTH) > 0} {
  lappend channels [list $reorder_right $y [expr {$reorder_right + $::env(POCKET_WIDTH)}] [expr {$y + $height}]]
}

# Window and descriptor macros at the north edge, facing one channel, on the
# M4 track grid of their pins.
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_front* [$inst getName]]} {
    lappend north $inst
  }
}
if {[llength $north] != 2} {
  fail "expected 2 window and descriptor macros, found [llength $north]"
}
lassign [sorted_by_name $north] west east
set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
set x $::env(NORTH_MACRO_X)
set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
place_at $west $x $y MY
lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $channel}] [expr {$y + $height}]]
place_at $east [expr {$x + $width + $channel}] $y R0

# Pins. Beats and register accesses come from the top's north band, records
# and status leave to the staging macros and status flops in its south band.
set north_split [expr {int(0.76 * $die_width)}]
set east_end [expr {int($die_width - 4)}]
set_io_pin_constraint -region top:[expr {int(0.22 * $die_width)}]-$north_split \
  -pin_names [get_ports {in_* core_clk rst_n scan_en scan_in*}]
set_io_pin_constraint -region top:$north_split-$east_end -pin_names [get_ports {cfg_* sts_error}]
set_io_pin_constraint -region bottom:[expr {int(ceil($reorder_right)) + 2}]-$east_end \
  -pin_names [get_ports {out_* stg_free* rel_hold batch_written* batch_lost* sts_drop sts_stall scan_out*}]
