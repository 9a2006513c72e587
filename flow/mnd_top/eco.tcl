# Threshold-voltage swap on the routed top
# The kit's L, R and SL cells of one function and size share their layout
# and differ only in the implant layer, so a swap to SL needs no new routing.
# The cells on each path that misses setup against the extracted wires, and
# the drivers of pins over the slew limit, are swapped to SL, and the cells
# of paths short of hold to R, while placement and wires stay exactly as the
# router left them. A new cell or a
# moved one would need the router again, and the router can't take up a
# routed database here: on this design its first pass over the existing
# wires reported a million markers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_routed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_routed.spef
read_spef $::env(RESULTS_DIR)/5_2_routed.spef

proc report_state { label } {
  puts "eco $label: setup [sta::format_time [sta::worst_slack_cmd max] 1],\
    tns [sta::format_time [sta::total_negative_slack_cmd max] 1],\
    hold [sta::format_time [sta::worst_slack_cmd min] 1],\
    slew [sta::max_slew_violation_count] pins"
}
report_state "routed"

# The SL twin of a logic cell, or nothing for an SL cell, a flop or a cell
# of the clock tree
set ::swapped {}
proc swap_instance { inst } {
  set master [$inst getMaster]
  if {[$master isSequential]
      || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  if {$twin eq "" || [get_property $twin dont_use]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $twin
  lappend ::swapped [$inst getName]
  return 1
}

# Setup: every cell of each path under the margin, worst paths first
set margin $::env(ECO_SETUP_MARGIN)
for {set round 1} {$round <= 20} {incr round} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        incr changed [swap_instance $inst]
      }
    }
  }
  report_state "round $round, $changed swapped"
  if {$changed == 0} {
    break
  }
}

# Slew: the driver of each net with a pin over its limit
sta::with_output_to_variable violators {
  report_check_types -max_slew -violators
}
set drivers 0
foreach line [split $violators \n] {
  set name [lindex $line 0]
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      incr drivers [swap_instance $inst]
    }
  }
}
report_state "slew drivers, $drivers swapped"

# Hold: the logic cells of each path under the hold margin go to R, which
# is slower in the same layout. A cell is left alone when a path through it
# has less than 100 ps of setup, so that the swap costs no setup margin.
proc slow_twin { inst } {
  set master [$inst getMaster]
  if {[$master isSequential]
      || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
  if {$twin eq "" || [get_property $twin dont_use]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] $twin
  lappend ::swapped [$inst getName]
  return 1
}

# The pins are collected first, since each search of setup paths below
# replaces the path ends of the hold search.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend hold_pins $pin
    }
  }
}
set slowed 0
foreach pin [lsort -unique $hold_pins] {
  set setup [get_property [lindex [find_timing_paths -path_delay max -through $pin] 0] slack]
  if {$setup eq "" || $setup < 100} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL"} {
    incr slowed [slow_twin $inst]
  }
}
report_state "hold, $slowed swapped to R"

# The swaps go into a fresh copy of the router's database, because
# extraction drops the router's patches from the wires of this session.
# Written back, those wires left 13,625 routing markers (minimum area and
# corner spacing), and a via was missing from the GDS.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_2_routed.odb
set routed_block [[$routed getChip] getBlock]
foreach name $::swapped {
  set inst [$routed_block findInst $name]
  set master [$routed findMaster [[[$block findInst $name] getMaster] getName]]
  if {![$inst swapMaster $master]} {
    error "$name could not take [$master getName]"
  }
}
puts "eco: [llength $::swapped] cells swapped"
odb::write_db $routed $::env(RESULTS_DIR)/5_2_route.odb
