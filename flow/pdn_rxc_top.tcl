# Top grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
set mesh_width $::env(MESH_WIDTH)
set mesh_pitch $::env(MESH_PITCH)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset 0
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default cut arrays break the kit's V6 and V8 spacing, so the
# stacks take the cut pitches that the deck accepts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes are joined from the mesh onto their M5 supply pins.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rxc_lane
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.078 0.078}

# staging macros, supplies on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bump sites stand for the chip's flip-chip array: rows every BUMP_ROW_PITCH,
# VDD and VSS alternating every half BUMP_PITCH along a row, and the two
# swapped from row to row. Each bump feeds the M9 straps of its net under
# its pad at three points, which sign-off takes as power.sources.
set bump_pitch $::env(BUMP_PITCH)
set row_pitch $::env(BUMP_ROW_PITCH)
set pad $::env(BUMP_PAD)
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  dict set straps $net_name [lsort -real -unique [dict get $straps $net_name]]
}

set points {VDD {} VSS {}}
set sites [open $out/reports/bump_sites.txt w]
puts $sites "# net x_um y_um"
set row 0
for {set y [expr {$row_pitch / 2}]} {$y < $die_height - $pad / 2.0} {set y [expr {$y + $row_pitch}]} {
  foreach {net_name start} [expr {$row % 2 ? {VSS 0 VDD 0.5} : {VDD 0 VSS 0.5}}] {
    for {set x [expr {$bump_pitch * ($start + 0.5)}]} {$x < $die_width - $pad / 2.0} {set x [expr {$x + $bump_pitch}]} {
      set centre [lindex [lsort -real -index 0 [lmap strap [dict get $straps $net_name] {
        list [expr {abs($strap - $x)}] $strap
      }]] 0 1]
      puts $sites [format "%s %.3f %.3f" $net_name $centre $y]
      foreach strap [dict get $straps $net_name] {
        if {abs($strap - $centre) <= $pad / 2} {
          foreach offset [list [expr {-$pad / 3.0}] 0 [expr {$pad / 3.0}]] {
            dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
          }
        }
      }
    }
  }
  incr row
}
close $sites
set sources [open $out/reports/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $sources
