# Power of mnd_top over one bench window, at the typical corner (sta)

set platform $::env(FLOW_HOME)/platforms/asap7
set partitions $::env(POWER_PARTITIONS)
set out $::env(POWER_OUT)

# libraries
set views {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {group date} $views {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date
  }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
report_units

# netlists and constraints
read_verilog $::env(POWER_INK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mnd_top
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
read_spef $::env(POWER_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(POWER_INK_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# Nets that load nothing have no parasitics (clock tree dummy loads, unread
# SRAM outputs), so only drivers of loaded nets count as missing.
set report [open $out/parasitics.rpt]
set unloaded 0
set missing {}
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
close $report
puts "POWER parasitics [llength $missing] $unloaded [lrange $missing 0 4]"

# activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_activity_annotation -report_unannotated > $out/activity.rpt

# power
report_power -digits 6
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] \
    {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
}
close $table

# SRAM selects and clocks
foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $ram]
  puts "POWER sram $name [get_property [get_pins $name/ce_in] activity] [get_property [get_pins $name/clk] activity]"
}
puts "POWER done"
