# Timing repair of mnd_top on the built tree

# SRAM clock pins back on their gates
set block [ord::get_db_block]
dict for {inst_name net_name} $::sram_clocks {
  [[$block findInst $inst_name] findITerm clk] connect [$block findNet $net_name]
}

# The port budgets count from the tree's mean arrival once
# ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
