# Clock tree figures of mnd_ink: clock-pin slew, port register skew and slack
# Run in the flow's environment: make run RUN_SCRIPT=... CHECK_ODB=... [CHECK_SPEF=...]
# [CHECK_CORNER=slow|fast|typ]

source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(CHECK_CORNER)]} {
  foreach library $::env([string toupper $::env(CHECK_CORNER)]_LIB_FILES) {
    read_liberty $library
  }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(INK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# clock-pin slew
set worst 0
set worst_pin ""
set over 0
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew: worst %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]

# port registers against the mean arrival
lassign [::clock_arrival::measure clk] name latencies means
set by_name {}
dict for {pin corners} $latencies {
  dict set by_name [get_full_name $pin] $corners
}
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
      lappend found [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $found]
}
set groups [dict create \
  {pix_ nbr_ inputs} [register_clock_pins [get_fanout -from [get_ports {pix_* nbr_*}] -endpoints_only -flat]] \
  {fwd_ sts_ outputs} [register_clock_pins [get_fanin -to [get_ports {fwd_* sts_*}] -startpoints_only -flat]]]
dict for {group pins} $groups {
  dict for {corner mean} $means {
    set spread {}
    foreach pin $pins {
      if {[dict exists $by_name $pin $corner]} {
        lappend spread [expr {([dict get $by_name $pin $corner] - $mean) * 1e12}]
      }
    }
    puts [format "%s at %s: %d registers, mean %.1f ps, from %+.1f to %+.1f ps" $group $corner \
      [llength $spread] [expr {$mean * 1e12}] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  }
}
