# Clock balance of mnd_top

# Every register should see the clock when the partitions' registers do,
# that is at their clk pins' arrival plus the mean clock latency of the
# partition's registers at the same corner. The tree builder grows a tree below
# each tap and each clock gate but balances none against another, so chains
# of delay buffers are added in two passes. Within each tap, each clock
# gate's registers and the tap's plain registers are brought to the tap's
# latest group, with the chain in front of the gate or of the plain tree.
# Then each tap is brought to the latest tap, with the chain in front of the
# tap, where all its registers share it. The shared chains keep the clock
# paths of neighbouring registers common for as long as possible, which is
# what on-chip variation charges for.
set block [ord::get_db_block]

# The delay buffers are SLVT whatever the flavour of the rest of the tree.
# An LVT BUFx2 keeps 56% of its SS delay at FF and the partitions' tree 60%,
# so with LVT chains of about 300 ps the top's registers came 11 ps earlier
# against the partitions' at FF than at SS. The SLVT BUFx2 keeps 60%.
set delay_master BUFx2_ASAP7_75t_SL

# Mean clock latency of the partition's registers, in ps, which its views
# step writes beside each Liberty view. The view's own insertion delay is the
# midpoint of its earliest and latest register, 15 ps under the mean at SS,
# and the flat mean arrival is mostly the partitions' registers.
proc partition_latency {view} {
  set path [file rootname $view]_clock.txt
  if {![file exists $path]} {
    error "no clock latency beside $view"
  }
  set file [open $path]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "$path holds no latency"
  }
  return $value
}
set ::partition_delay [dict create slow [partition_latency $::env(MND_INK_SLOW_LIB)] \
  fast [partition_latency $::env(MND_INK_FAST_LIB)]]

# An SRAM's clock aims 40 ps ahead of its registers, which spares its inputs
# (about 50 ps of hold) a string of hold buffers.
set ::sram_lead 40.0

# The tap above a clock sink, and the head of its group: the nearest clock
# gate, else the tap's own child, with delay buffers passed over
proc tap_and_head {iterm} {
  set head [expr {[[[$iterm getInst] getMaster] getName] eq "mnd_ink" ? [[$iterm getInst] getName] : ""}]
  set child ""
  for {set hops 0} {$hops < 100} {incr hops} {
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
    # The tree builder's copies of a tap count as taps of their own
    if {[regexp {^(clone_[0-9]+_)?clock_tap_[a-z]+_[a-z]+$} $name]} {
      if {$head eq ""} {
        set head $child
      }
      # The tree builder leaves a tap with a single sink unbuffered, so the
      # sink hangs on the tap, which then heads its group.
      if {$head eq ""} {
        set head $name
      }
      return [list $name $head]
    }
    if {$head eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set head $name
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

# Clock arrival of every sink at both corners in ps, the way the port
# budgets take it (midway between early and late), with the partitions'
# insertion delay added and the SRAMs' lead taken off
proc sink_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      dict set arrivals [sta::sta_to_db_pin $pin] \
        [dict map {corner time} $corners { expr {$time * 1e12} }]
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
      continue
    }
    set corners {}
    dict for {corner time} [dict get $times clk] {
      set extra [expr {[$master getName] eq "mnd_ink" ? [dict get $::partition_delay $corner] : $::sram_lead}]
      dict set corners $corner [expr {$time * 1e12 + $extra}]
    }
    dict set arrivals [sta::sta_to_db_pin $pin] $corners
  }
  return $arrivals
}

# Mean arrival of each group at each corner: {tap head} -> {slow fast}
proc group_means {} {
  set sums {}
  dict for {iterm corners} [sink_arrivals] {
    set found [tap_and_head $iterm]
    if {$found eq {}} {
      error "[[$iterm getInst] getName] has no clock tap above it"
    }
    dict lappend sums $found [list [dict get $corners slow] [dict get $corners fast]]
  }
  set means {}
  dict for {key values} $sums {
    set slow 0.0
    set fast 0.0
    foreach pair $values {
      set slow [expr {$slow + [lindex $pair 0]}]
      set fast [expr {$fast + [lindex $pair 1]}]
    }
    dict set means $key [list [expr {$slow / [llength $values]}] [expr {$fast / [llength $values]}] [llength $values]]
  }
  return $means
}

# Means over the groups of each tap, weighted by sinks
proc tap_means {} {
  set sums {}
  dict for {key entry} [group_means] {
    lassign $entry slow fast count
    set tap [lindex $key 0]
    if {![dict exists $sums $tap]} {
      dict set sums $tap {0.0 0.0 0}
    }
    lassign [dict get $sums $tap] total_slow total_fast total_count
    dict set sums $tap [list [expr {$total_slow + $slow * $count}] [expr {$total_fast + $fast * $count}] \
      [expr {$total_count + $count}]]
  }
  return [dict map {tap entry} $sums {
    lassign $entry slow fast count
    list [expr {$slow / $count}] [expr {$fast / $count}] $count
  }]
}

# The clock input of each instance that can head a group or a tap, by its
# database name, which keeps the escapes that a pattern would read
set ::clock_inputs {}
foreach {pattern pin_name} {ICG* CLK BUF* A mnd_ink clk} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    dict set ::clock_inputs [[sta::sta_to_db_inst $cell] getName] \
      [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
  }
}

# A chain of delay buffers in front of one head, placed at the head
proc add_delays {name count master} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set load_pin [dict get $::clock_inputs $name]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::clock_delays]
    insert_buffer -buffer_cell $master -load_pins $load_pin -location $location \
      -buffer_name clock_delay_$number -net_name clock_delay_net_$number
  }
}

# A chain is stacked on its head's spot, so it is measured only once it is
# legal. In a full lane, legalisation spread a 20-buffer chain far enough to
# add 38 ps, which a measurement of the stacked chain missed.
proc legalize {} {
  source [file join $::balance_dir region_members.tcl]
  detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
  estimate_parasitics -placement
}
set ::balance_dir [file dirname [info script]]

# The delay of one buffer of a chain, per corner, at first a guess and
# then what the first round gave
set ::step {slow 15.0 fast 9.0}

# Buffers that bring an early item to its target at both corners: the count
# with the smaller of the two residues
proc chain_length {deficit_slow deficit_fast} {
  set best 0
  set best_error [expr {max(abs($deficit_slow), abs($deficit_fast))}]
  for {set count 1} {$count < 60} {incr count} {
    set error [expr {max(abs($deficit_slow - $count * [dict get $::step slow]), \
      abs($deficit_fast - $count * [dict get $::step fast]))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# Rounds of chains until no item is a buffer short of its target
proc balance {level master} {
  set added_total 0
  for {set round 0} {$round < 6} {incr round} {
    set means [expr {$level eq "tap" ? [tap_means] : [group_means]}]
    set targets {}
    dict for {key entry} $means {
      set scope [expr {$level eq "tap" ? "all" : [lindex $key 0]}]
      if {![dict exists $targets $scope] || [lindex [dict get $targets $scope] 0] < [lindex $entry 0]} {
        dict set targets $scope [lrange $entry 0 1]
      }
    }
    set added 0
    set chains {}
    dict for {key entry} $means {
      lassign $entry slow fast
      set scope [expr {$level eq "tap" ? "all" : [lindex $key 0]}]
      lassign [dict get $targets $scope] target_slow target_fast
      set count [chain_length [expr {$target_slow - $slow}] [expr {$target_fast - $fast}]]
      if {$count == 0} {
        continue
      }
      if {$round == 0 && $count > 2} {
        incr count -1
      }
      set head [expr {$level eq "tap" ? $key : [lindex $key 1]}]
      add_delays $head $count $master
      dict set chains $key [list $slow $fast $count]
      incr added $count
    }
    incr added_total $added
    if {!$added} {
      break
    }
    legalize

    # Measured step
    set after [expr {$level eq "tap" ? [tap_means] : [group_means]}]
    set sum_slow 0.0
    set sum_fast 0.0
    set buffers 0
    dict for {key entry} $chains {
      lassign $entry slow fast count
      set sum_slow [expr {$sum_slow + [lindex [dict get $after $key] 0] - $slow}]
      set sum_fast [expr {$sum_fast + [lindex [dict get $after $key] 1] - $fast}]
      incr buffers $count
    }
    set ::step [dict create slow [expr {$sum_slow / $buffers}] fast [expr {$sum_fast / $buffers}]]
    puts [format "clock balance: %s round %d, %d buffers, %.1f ps slow and %.1f ps fast each" \
      $level $round $added [dict get $::step slow] [dict get $::step fast]]
  }
  return $added_total
}

# A plain tree's head must not lead to a clock gate, or its chain would
# delay the gate's registers too
proc gates_below {name} {
  set found 0
  set queue [list [[ord::get_db_block] findInst $name]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
          incr found
        } elseif {[string match BUF* [$master getName]]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $found
}
dict for {key entry} [group_means] {
  set head [lindex $key 1]
  if {![string match ICG* [[[ord::get_db_block] findInst $head] getMaster]] && [gates_below $head]} {
    error "the plain tree at $head also clocks [gates_below $head] clock gates"
  }
}

set ::clock_delays 0
set in_taps [balance group $delay_master]
set between_taps [balance tap $delay_master]
puts [format "clock balance: partition latency %.1f ps slow, %.1f ps fast, %d delay buffers within taps, %d between taps" \
  [dict get $::partition_delay slow] [dict get $::partition_delay fast] $in_taps $between_taps]
dict for {key entry} [group_means] {
  puts [format "clock group %-20s %-45s %7.1f %7.1f %5d" {*}$key {*}$entry]
}
dict for {tap entry} [tap_means] {
  puts [format "clock tap %-22s %7.1f ps slow %7.1f ps fast, %d sinks" $tap {*}$entry]
}
