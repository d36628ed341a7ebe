# Lane grid
set strap_width $::env(STRAP_WIDTH)
set strap_spacing $::env(STRAP_SPACING)
set strap_pitch $::env(STRAP_PITCH)
set strap_offset $::env(STRAP_OFFSET)

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# Extra straps over the window and descriptor macros. The 5.4 um pitch of
# the main straps gives each 8.36 um macro one or two supply pairs, and the
# drop at these two was twice the budget. The extra pairs sit between the main
# ones, so they belong to the core grid: they are supply pins, and they join
# the rails below the macros like every other strap. A macro grid with its
# own M5 stripes instead cuts the core straps over the macro and leaves the
# macro on an island that check_power_grid rejects.
set extra_pitch $::env(NORTH_STRAP_PITCH)
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set extra 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $core_left + 0.2}]
  set right [expr {[$box xMax] / double($dbu) - $core_left - 0.2 - 2 * $strap_width - $strap_spacing}]
  set first [expr {int(ceil(($left - $strap_offset) / $strap_pitch)) - 1}]
  for {set main $first} {$strap_offset + $main * $strap_pitch < $right} {incr main} {
    for {set step 1} {$step * $extra_pitch < $strap_pitch - $extra_pitch / 2} {incr step} {
      set offset [expr {$strap_offset + $main * $strap_pitch + $step * $extra_pitch}]
      if {$offset < $left || $offset > $right} {
        continue
      }
      add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset [format %.3f $offset] -number_of_straps 1
      incr extra
    }
  }
}
puts "Grid: $extra extra strap pairs over the window and descriptor macros"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The register files carry their supplies on M4, under the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
