# Placed timing at both corners and a trial global route of the placed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# Worst and total setup slack of each clock's own group, apart from the
# exceptions, and the worst hold
proc report_groups { stage } {
  foreach group {clk reg_clk} {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr { $total + [get_property $path slack] }]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $group] 0] slack]
    puts [format "%s %s setup: worst %.1f ps, total %.1f ps, %d endpoints failing" \
      $stage $group $worst $total [llength $paths]]
  }
  report_worst_slack -min -digits 1
}

report_design_area

# Top utilization
# The top's own cells and SRAMs over the core less the block that the four
# partitions and the channels between them take. The channels are bounded by
# their own 12 um rule, so they count as neither free nor used.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set outline {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "mnd_ink"} {
    set box [$inst getBBox]
    if {![llength $outline]} {
      set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $outline x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set used [expr {$used + $area}]
  }
}
if {![llength $outline]} {
  error "no mnd_ink instance in the placed top"
}
lassign $outline x0 y0 x1 y1
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set partition_block [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
puts [format "top utilization %.1f%%: %.0f um2 of cells and SRAMs over %.0f um2 (core %.0f um2 less %.0f um2 of partitions and channels)" \
  [expr {100.0 * $used / ($core_area - $partition_block)}] $used [expr {$core_area - $partition_block}] \
  $core_area $partition_block]
estimate_parasitics -placement
report_groups placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
  > $reports/place_hold_fast.rpt

# Paths into the partitions, timed on the latency of their views
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == mnd_ink" *] -filter "direction == input"]
report_checks -path_delay max -scenes slow -to $partition_pins -group_path_count 10 -digits 1 \
  > $reports/place_partition_in.rpt
report_checks -path_delay min -scenes fast -to $partition_pins -group_path_count 10 -digits 1 \
  >> $reports/place_partition_in.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Trial global route
# The clock is still ideal, so this routes it as a signal net.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $reports/congestion_place.rpt -allow_congestion \
  -congestion_iterations 10 -verbose
write_guides $reports/route_place.guide
estimate_parasitics -global_routing
report_groups "global route"
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/grt_setup_slow.rpt
