# Flat timing of mnd_top with its four mnd_ink copies, one mode and corner a session (sta)

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set flat_mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)

# libraries
set flavour [dict get {slow SS fast FF} $corner]
# The kit ships two dated SIMPLE views at FF. The platform's own are taken.
set views {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {group date} $views {
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_$date
  }
}

# The SRAMs have a typical view only, which serves both corners.
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
report_units

# netlists
# With a view given, the partitions are its Liberty macro and only the top's
# netlist and SPEF are read.
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : ""}]
if {$view eq ""} {
  read_verilog $::env(FLAT_INK_NETLIST)
} else {
  read_liberty $view
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mnd_top

# constraints
# The tree is built at both levels, so the SDC's port budgets count from
# the flat mean arrival. On the tester the clock pulse and the data are both
# timed at the pins, so capture reads the level SDC as if before the tree and
# its budgets count from the clock edge at the pin. The capture SDC then sets
# every port delay again, which OpenSTA can't do over a reference pin.
set ::clock_tree_built [expr {$flat_mode ne "capture"}]

# The mean arrival leaves out every block, as sign-off does in openroad, by
# asking the database for its block masters. sta has no database, and the
# SRAMs' clock pins then counted as registers. One of them, aimed 40 ps
# early, became the reference of every port budget, which put the input hold
# and output setup budgets about 47 ps early. The one query that the mean
# arrival makes is answered here with the SRAMs and, in a view session, the
# partition.
set blocks {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
if {$view ne ""} {
  lappend blocks mnd_ink
}
namespace eval ::flat_blocks {
  variable masters {}
}
foreach name $blocks {
  proc ::flat_blocks::$name {method} "switch \$method [list isBlock {return 1} getName [list return $name]]"
  lappend ::flat_blocks::masters ::flat_blocks::$name
}
proc ::flat_blocks::library {method} {
  return $::flat_blocks::masters
}
namespace eval ::ord {}
proc ::ord::get_db {} {
  return ::flat_blocks::database
}
proc ::flat_blocks::database {method} {
  return ::flat_blocks::library
}
# parasitics
# Read before the SDC, whose port budgets count from the register nearest the
# mean clock arrival. Without the wires that register was chosen on arrivals
# that the parasitics then moved by up to 29 ps against the mean.
# Capture has no reference register and reads them once, after the SDC. Two
# reads of a partition's SPEF with no timing in between add its wires twice
# (u_ink0/clknet_0_clk 18.3 fF against the SPEF's 9.2 fF), which put the
# partitions' registers up to 103 ps late at SS and failed hold by 12.5 ps.
if {$flat_mode ne "capture"} {
  read_spef $::env(FLAT_TOP_SPEF)
  if {$view eq ""} {
    foreach instance $partitions {
      read_spef -path $instance $::env(FLAT_INK_SPEF)
    }
  }
}

read_sdc $::env(FLAT_SDC)
if {$flat_mode eq "capture"} {
  read_sdc $::env(FLAT_CAPTURE_SDC)
}
puts "FLAT reference [join [lsort [array names ::clock_arrival::chosen]] { }]"
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The constant is moved
# from scan_en to the scan flops' SE pins, and the gates' SE pins stay free.
if {$flat_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
  set_case_analysis 1 $scan_enables
  puts "FLAT scan_enables [llength $scan_enables]"
}

# The top's SDC derates only its own SRAMs. The partition's SDC gives its
# SRAM the same 10%, and that is repeated here because its SDC is not read.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The SDC's port loads are timed only once the parasitics are read again.
read_spef $::env(FLAT_TOP_SPEF)
if {$view eq ""} {
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_INK_SPEF)
  }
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
puts "FLAT parasitics [llength $missing] $unloaded [lrange $missing 0 4]"

# slack
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 5 -format end > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold.rpt
report_checks -path_delay max -digits 2 -fields {slew cap fanout} > $out/setup_path.rpt
report_checks -path_delay min -digits 2 -fields {slew cap fanout} > $out/hold_path.rpt

# worst endpoints of capture
if {$flat_mode eq "capture"} {
  set table [open $out/worst.tsv w]
  puts $table "check\tslack_ps\tstartpoint\tlaunch_clock\tendpoint\tcapture_clock"
  set count 0
  foreach {check side} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      set row [list $check [get_property $end slack]]
      foreach {point point_clock} {startpoint startpoint_clock endpoint endpoint_clock} {
        set clock [get_property $end $point_clock]
        lappend row [get_full_name [get_property $end $point]] [expr {$clock eq "" ? "-" : [get_name $clock]}]
      }
      puts $table [join $row \t]
      incr count
    }
  }
  close $table
  puts "FLAT worst $count"
}

# partition pins
source [file dirname [info script]]/flat_pins.tcl
if {$flat_mode eq "func"} {
  puts "FLAT pins [write_partition_pins $partitions $out/pins.tsv]"
}
if {$view ne ""} {
  puts "FLAT done"
  exit
}

# port register banks
# The banks are traced through every arc, so that they are the same in both
# modes. A port on the far side of logic alone is listed, not counted.
set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
set pixel_in [get_ports {pix_valid pix_rgb* pix_ref* pix_cov* pix_line_* pix_band_close}]
set ingress [concat [get_fanout -from $pixel_in -flat -endpoints_only -trace_arcs all] \
  [get_fanin -to [get_ports pix_ready] -flat -startpoints_only -trace_arcs all]]
set egress [get_fanin -to [get_ports sts_*] -flat -startpoints_only -trace_arcs all]
set banks [dict create]
set logic_only {}
foreach bank {ingress egress} {
  foreach pin [set $bank] {
    if {[$pin is_top_level_port]} {
      lappend logic_only [get_full_name $pin]
    } else {
      dict set banks [get_full_name [get_cells -of_objects $pin]] $bank
    }
  }
}
puts "FLAT ports [llength $logic_only] $logic_only"

# clock arrival at every register of clk
set table [open $out/arrival.tsv w]
puts $table "pin\tgroup\tbank\tearly_ps\tlate_ps"
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set group top
  foreach instance $partitions {
    if {[string first $instance/ $name] == 0} {
      set group $instance
    }
  }
  set bank [expr {[dict exists $banks $cell] ? [dict get $banks $cell] : "-"}]
  puts $table [join [list $name $group $bank [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]] \t]
}
close $table
puts "FLAT arrival [llength $clock_pins] [dict size $banks]"

# scan_en and scan_mode
# Sign-off holds both constant, so their paths are timed here with the
# constants lifted, after every other report of the session. Each pin gets
# its latest arrival from its own port.
if {$flat_mode eq "func"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set test_pins [get_pins -quiet -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SE"]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend test_pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  }
  set mode_pins {}
  foreach pin [get_fanout -from [get_ports scan_mode] -flat -endpoints_only -trace_arcs all] {
    if {![$pin is_top_level_port]} {
      lappend mode_pins $pin
    }
  }
  set table [open $out/scan_bound.tsv w]
  puts $table "port\tpin\tarrival_ps"
  foreach {port targets} [list scan_en $test_pins scan_mode $mode_pins] {
    set ends [find_timing_paths -from [get_ports $port] -to $targets -path_delay max \
      -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set seen [dict create]
    foreach end $ends {
      dict set seen [get_full_name [[$end vertex] pin]] [expr {[$end data_arrival_time] * 1e12}]
    }
    foreach pin $targets {
      set name [get_full_name $pin]
      puts $table [join [list $port $name [expr {[dict exists $seen $name] ? [dict get $seen $name] : "-"}]] \t]
    }
    report_checks -from [get_ports $port] -to $targets -path_delay max -digits 2 > $out/scan_bound_$port.rpt
    puts "FLAT scan_bound $port [llength $targets] [dict size $seen]"
  }
  close $table
}
puts "FLAT done"
