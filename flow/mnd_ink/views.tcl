# Abstract LEF and one corner's Liberty of a level
# Run in the flow's environment: make run RUN_SCRIPT=... VIEW_CORNER=slow|fast|typ
# VIEW_ODB=... VIEW_SPEF=... VIEW_SDC=...

# With more than one corner loaded, every view gets the slow corner's
# clock-to-output, so a session reads exactly one.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
report_clock_min_period

# Mean clock latency of the registers, which the top's tree aims at. The
# model's insertion delay is the midpoint of the earliest and latest
# register, and the mean lies 15 ps later at SS.
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
lassign [::clock_arrival::measure clk] name latencies means
set latency [open $results/${design}_${corner}_clock.txt w]
puts $latency [format "%.1f" [expr {[lindex [dict values $means] 0] * 1e12}]]
close $latency

# The model adds source latency to every arc.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
