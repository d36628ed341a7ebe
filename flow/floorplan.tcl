# Floorplan stage
source $::env(FLOW_DIR)/setup.tcl

read_verilog $out/1_synth.v
link_design $design

# outline
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Routing tracks follow the cell grid. M2 carries seven tracks per cell row
# at the offsets of the cells' own M2 shapes.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# macros, channels and pins of the level
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set channels {}
source $flow/floorplan_$design.tcl
check_macros

# Synthesis leaves one tie cell per level. Each macro's tied pins (the
# write masks) get a tie cell of their own, so that no tie net crosses the
# block.
set db [ord::get_db]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set tied {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        dict lappend tied [$master getName] $iterm
      }
    }
  }
  dict for {master iterms} $tied {
    set name "[$macro getName]_[string tolower [string range $master 0 4]]"
    set tie [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {[$output isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

# Rows under macros and their halos are cut. Each channel, widened by the
# halo to whole rows, is cut out of the rows and gets a blockage, so that it
# holds wires only.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
set row_height 0.27
set channel_boxes {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set y1 [expr {max($core_bottom, $core_bottom + floor(($y1 - $halo - $core_bottom) / $row_height) * $row_height)}]
  set y2 [expr {min($core_top, $core_bottom + ceil(($y2 + $halo - $core_bottom) / $row_height) * $row_height)}]
  lappend channel_boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}
set rows [$block getRows]
while {[llength $rows]} {
  set rows [lassign $rows row]
  set box [$row getBBox]
  foreach channel $channel_boxes {
    lassign $channel x1 y1 x2 y2
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    set west_sites [expr {max(0, ($x1 - $origin_x) / $pitch)}]
    set east_start [expr {$origin_x + (($x2 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ($row_end - $east_start) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      lappend rows [odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch]
    }
    if {$east_sites > 0} {
      lappend rows [odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch]
    }
    break
  }
}
foreach channel $channel_boxes {
  odb::dbBlockage_create $block {*}$channel
}

# ASAP7 uses the tap cell as the end cap too, so every row segment, however
# short, ends on a tap.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V) \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 4

source $flow/scan_swap.tcl

report_design_area
write_db $out/2_floorplan.odb
