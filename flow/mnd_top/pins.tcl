# Port sides and pin placement

source $::env(TOP_PLAN_TCL)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  if { $names == {} } {
    utl::error FLW 902 "No port matches $patterns."
  }
  return $names
}

# Ingress, clock, reset and scan inputs on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [ports_matching {pix_* clk rst_n scan_in* scan_en scan_mode}]

# Status egress and scan outputs on the east edge
set_io_pin_constraint -region right:* -pin_names [ports_matching {sts_* scan_out*}]

# Register port on the south edge of the west strip
lassign $top_plan(west_lane) lane_x lane_width
set strip_east [expr { $lane_x + $lane_width }]
set_io_pin_constraint -region bottom:0-$strip_east -pin_names [ports_matching {reg_*}]

# Stretches of the west and east edges beside the M6 supply straps
# The straps run to the die's edge. A pin on the next track lay 20 nm from
# one, which the router could never mend. Once the grid is drawn, each strap
# is kept 0.1 um clear of pins.
set clearance 0.1
set excludes {}
set die_west [$die xMin]
set die_east [$die xMax]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set low [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}]
      set high [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]
      if {[$box xMin] == $die_west} {
        lappend excludes -exclude left:$low-$high
      }
      if {[$box xMax] == $die_east} {
        lappend excludes -exclude right:$low-$high
      }
    }
  }
}
puts "pins: [expr {[llength $excludes] / 2}] edge stretches kept clear of the M6 straps"

# The pix_ pins cross the SRAM column on M6, which the SRAMs leave free
place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks {*}$excludes
