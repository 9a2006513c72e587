# Repair round on the routed top
# The router's database is read with parasitics extracted from its wires.
# Slew and setup are repaired against them, the new and changed cells are
# legalised with every other cell held, and only the nets that changed are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_routed.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# A net that the repair changes is estimated from its global route, and
# every other net keeps the parasitics extracted from its wires.
estimate_parasitics -global_routing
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

# Cells and connections before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $pins]
}

# Repairs
# Setup is repaired to a margin, since a repaired net is estimated again and
# only measured once the router has drawn it.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalise the new and changed cells only
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $changed] cells new or resized"
global_route -start_incremental
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Routes of every net whose pins changed or moved are dropped
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {![dict exists $before $inst_name]
        || [dict get $before $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      set moved 1
    }
  }
  set name [$net getName]
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Detailed route with the flow's own settings
set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments
set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments
  incr iterations
}
if {![design_is_routed]} {
  error "the repaired design has unrouted nets"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_repaired.spef
read_spef $::env(RESULTS_DIR)/5_2_repaired.spef
report_state "repaired"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
