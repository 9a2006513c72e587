# Power grid of mnd_top

source $::env(TOP_PLAN_TCL)
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 lattice
# The M6 pair is centred in the gap between the partition rows, so that both
# rails have a strap there.
lassign $top_plan(row_gap) gap_y gap_height
set m6_vdd [expr { $gap_y + $gap_height / 2 - 1.08 }]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.36 \
  -starts_with POWER
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 \
  -offset [expr { fmod($m6_vdd - $core_y, 4.32) }] -starts_with POWER

# M7 straps
# Centre a VDD/VSS pair on the 5 um east lane, which is narrower than the
# strap pitch.
lassign $top_plan(east_lane) lane_x lane_width
set m7_vdd [expr { $lane_x + $lane_width / 2 - 1.35 }]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 \
  -offset [expr { fmod($m7_vdd - $core_x, 5.4) }] -starts_with POWER -extend_to_boundary

# M8 mesh and M9 straps under the bump columns
# Offsets are strap centres, from the core's origin. Each bump column gets
# three straps of its rail, 5 um apart, so that all three lie under a 16 um
# bump. The partitions draw their supply through M7 and M8 from their M6
# pins. With 1.6 um M8 straps every 10 um, the drop at the west partitions'
# pins was 2.15% on the database of top_route_2, against the top's 2.0%
# share. Straps of 1.5 um every 5 um, as close as the 1 um spacing of long
# M8 edges allows, left 1.58% there. Wider M7 straps helped as well, but
# took tracks from the west lane, which then overflowed.
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5 \
  -starts_with POWER -extend_to_boundary
set bump_x $top_plan(bump_x)
foreach net {VDD VSS} column [lrange $bump_x 0 1] {
  foreach shift {-5.0 0.0 5.0} {
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 50.0 -nets $net \
      -offset [expr { fmod($column + $shift - $core_x, 50.0) }] -extend_to_boundary
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are their supply pins
define_pdn_grid -name partitions -macro -cells mnd_ink -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: supply pins on M4, reached from the M5 straps above
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid srams -layers {M4 M5}
