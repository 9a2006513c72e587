# Clock balance of mnd_top

# Every register should see the clock when the partitions' registers do,
# that is at their clk pins' arrival plus the insertion delay of the
# partition's slow view (the mean of its shortest and longest clock tree
# path). The tree builder grows a tree below each tap and each clock gate but
# balances none against another, so delay buffers are added in two passes.
# Within each tap, each clock gate, the tree of its plain registers, each
# SRAM's gate and each partition pin are brought to the tap's latest group. Then the taps are
# brought to the latest tap.
set block [ord::get_db_block]
set flavour [string map {SLVT SL LVT L RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
set delay_master BUFx2_ASAP7_75t_$flavour

# Insertion delay of the partition's slow view, rise, in ps as the arrivals
set view [open $::env(MND_INK_SLOW_LIB)]
set text [read $view]
close $view
set insertion {}
set pattern {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "no $kind in $::env(MND_INK_SLOW_LIB)"
  }
  lappend insertion $value
}
set partition_delay [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

# An SRAM's clock aims 40 ps ahead of its registers, which spares its inputs
# (about 50 ps of hold) a string of hold buffers.
set ::sram_lead 40.0

# The tap above a clock sink and the sink's group below that tap: the
# nearest clock gate, else the tap's child, with delay buffers passed over
proc tap_and_group {iterm} {
  set inst [$iterm getInst]
  set group [expr {[[$inst getMaster] getName] eq "mnd_ink" ? [$inst getName] : ""}]
  set child ""
  for {set hops 0} {$hops < 60} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
      if {$group eq ""} {
        set group $child
      }
      return [list [string range $name 10 end] $group]
    }
    if {$group eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set group $name
    }
    if {![string match clock_delay_* $name]} {
      set child $name
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Mean arrival of each group, or of each tap, with the tap of each group
proc means {by partition_delay} {
  set arrivals {}
  set taps {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "mnd_ink"} {
      set delay $partition_delay
    } elseif {[$master isBlock]} {
      set delay $::sram_lead
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set delay 0.0
    } else {
      continue
    }
    set found [tap_and_group $iterm]
    if {$found eq {}} {
      continue
    }
    lassign $found tap group
    set key [expr {$by eq "tap" ? $tap : $group}]
    dict set taps $key $tap
    dict lappend arrivals $key [expr {[get_property $pin arrival_max_rise] + $delay}]
  }
  set result {}
  dict for {key values} $arrivals {
    dict set result $key [list [dict get $taps $key] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $result
}

# The clock input of each cell that can head a group or a tap, by its
# database name, which keeps the escapes that a pattern would read
set ::clock_inputs {}
foreach {pattern pin_name} {ICG* CLK BUF* A SDFH* CLK mnd_ink clk} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    dict set ::clock_inputs [[sta::sta_to_db_inst $cell] getName] \
      [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  }
}

# One delay buffer per early group and round, until each is within about
# half a buffer of its target
proc balance {by partition_delay delay_master} {
  set block [ord::get_db_block]
  set added_total 0
  for {set round 0} {$round < 40} {incr round} {
    set means [means $by $partition_delay]
    set targets {}
    dict for {key entry} $means {
      lassign $entry tap mean
      set scope [expr {$by eq "tap" ? "all" : $tap}]
      if {![dict exists $targets $scope] || [dict get $targets $scope] < $mean} {
        dict set targets $scope $mean
      }
    }
    set added 0
    dict for {key entry} $means {
      lassign $entry tap mean
      set name [expr {$by eq "tap" ? "clock_tap_$key" : $key}]
      set goal [dict get $targets [expr {$by eq "tap" ? "all" : $tap}]]
      if {$goal - $mean < 9.0 || $name eq ""} {
        continue
      }
      lassign [[$block findInst $name] getLocation] x y
      set index [incr ::clock_delays]
      insert_buffer -buffer_cell $delay_master -load_pins [dict get $::clock_inputs $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_delay_$index -net_name clock_delay_net_$index
      incr added
    }
    incr added_total $added
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
  return $added_total
}

set ::clock_delays 0
set in_taps [balance group $partition_delay $delay_master]
set between_taps [balance tap $partition_delay $delay_master]
puts [format "clock balance: partition insertion %.1f ps, %d delay buffers within taps, %d between taps" \
  $partition_delay $in_taps $between_taps]
dict for {tap entry} [means tap $partition_delay] {
  puts [format "clock tap %-11s %.1f ps" $tap [lindex $entry 1]]
}
