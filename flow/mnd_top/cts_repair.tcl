# Timing repair of mnd_top on the built tree

# SRAM clock pins back on their gates
set block [ord::get_db_block]
dict for {inst_name net_name} $::sram_clocks {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the clock net $net_name of $inst_name is gone"
  }
  [[$block findInst $inst_name] findITerm clk] connect $net
}

# The port budgets count from the tree's mean arrival once
# ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_balance.tcl]

# The delay buffers moved the mean arrival, which the port budgets count from
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Long nets along the gap and the lanes run on M2 and M3 once routed,
# whose resistance the placement estimate leaves out. The slew margin
# buffers them now, ahead of timing repair.
repair_design -slew_margin 30 -cap_margin 20
repair_timing_helper -setup

# Hold repair may use the kit's hold buffers, which the platform keeps from
# every other step. Each gives about twice a BUFx2's delay in the same area,
# and the input ports alone need about 90 ps of hold each at SS, since a
# port's budget counts from one register's clock and on-chip variation gets
# no credit for the shared part of the tree.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing_helper -hold
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_hold.rpt
