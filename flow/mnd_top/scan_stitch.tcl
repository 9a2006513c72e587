# Scan chain stitching for mnd_top, after global placement

# Chains 0 to 23 run from scan_in[k] on the west edge through the top's own
# core flops west of the column gap, then through a west partition and its
# east neighbour, which the RTL joins, and then through the core flops east
# of the column gap to scan_out[k]. Chain 24 holds every reg_clk flop. Each
# segment is a nearest-neighbour walk from the point where the chain enters.
source $::env(TOP_PLAN_TCL)
set block [ord::get_db_block]

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

# The clock port behind a flop, through any clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "no clock port found behind [$inst getName]"
}

proc walk {start flops} {
  lassign $start x y
  set order {}
  while {[llength $flops]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
      lassign [lindex $flops $i] inst fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $flops $best] inst x y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Joins the walk between an input net and an output net
proc stitch {in_net order} {
  set previous_net $in_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  return $previous_net
}

# Timing-driven placement may have buffered the nets between the ports and
# the partitions, so the partition pins are found through buffers.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc partition_load {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc partition_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Flops by clock and side
set column_gap [expr {[ord::microns_to_dbu [lindex $top_plan(column_gap) 0]] + \
  [ord::microns_to_dbu [lindex $top_plan(column_gap) 1]] / 2}]
set west {}
set east {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set root [clock_root $inst]
  if {$root eq "reg_clk"} {
    lappend port_flops [list $inst $x $y]
  } elseif {$root ne "clk"} {
    error "[$inst getName] is clocked from $root"
  } elseif {$x < $column_gap} {
    lappend west [list $inst $x $y]
  } else {
    lappend east [list $inst $x $y]
  }
}

# Chains through the partitions, by the height of their partition pins
set through {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set entry [partition_load [$bterm getNet]]
  if {$entry eq ""} {
    continue
  }
  set exit [partition_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$exit eq ""} {
    error "scan_out\[$index\] is not driven by a partition"
  }
  lappend through [list $index $entry $exit [lindex [pin_location $entry] 1] [lindex [pin_location $exit] 1]]
}
set chain_count [llength $through]
if {$chain_count != 24} {
  error "expected 24 chains through the partitions, found $chain_count"
}

set segments {}
foreach {side flops key} [list west $west 3 east $east 4] {
  set flops [lsort -integer -index 2 $flops]
  set chains [lsort -integer -index $key $through]
  set count [llength $flops]
  for {set band 0} {$band < $chain_count} {incr band} {
    set index [lindex $chains $band 0]
    set first [expr {$band * $count / $chain_count}]
    set last [expr {($band + 1) * $count / $chain_count - 1}]
    dict set segments $index $side [lrange $flops $first $last]
  }
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$delay_master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R for the scan exit delay"
}
set longest 0
foreach chain $through {
  lassign $chain index entry exit
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]

  # scan_in[k], west flops, partition entry
  set order [walk [port_location $in_term] [dict get $segments $index west]]
  set in_net [$entry getNet]
  $entry disconnect
  $entry connect [stitch $in_net $order]
  set west_count [llength $order]

  # partition exit, east flops, scan_out[k]
  # The flop nearest scan_out[k] is kept for the end of the chain, because
  # func gives the port only half the period. The walk from the partition
  # ends wherever its last flop lies, and that hop is a full cycle.
  set flops [dict get $segments $index east]
  if {[llength $flops]} {
    lassign [port_location $out_term] px py
    set nearest 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      lassign [lindex $flops $i] inst fx fy
      lassign [lindex $flops $nearest] inst nx ny
      if {abs($fx - $px) + abs($fy - $py) < abs($nx - $px) + abs($ny - $py)} {
        set nearest $i
      }
    }
    set last [lindex $flops $nearest 0]
    set order [walk [pin_location $exit] [lreplace $flops $nearest $nearest]]
    lappend order $last
  } else {
    set order {}
  }
  if {[llength $order]} {
    set out_net [$exit getNet]
    set exit_net [odb::dbNet_create $block "scan_exit_$index"]
    $exit disconnect
    $exit connect $exit_net

    # The partition's last scan flop is clocked about 70 ps ahead of the
    # top's flops at FF, and its path to the first top flop is a short wire,
    # so two delay buffers beside the partition pin hold that hop.
    lassign [pin_location $exit] dx dy
    set delay_net $exit_net
    foreach stage {0 1} {
      set buffer [odb::dbInst_create $block $delay_master "scan_exit_delay_${index}_$stage"]
      $buffer setLocation $dx $dy
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $delay_net
      set delay_net [odb::dbNet_create $block "scan_exit_${index}_$stage"]
      [$buffer findITerm Y] connect $delay_net
    }
    set last_net [stitch $delay_net $order]
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $last_net
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $last_net
    }
    odb::dbNet_destroy $out_net
  }
  set east_count [llength $order]
  puts "scan chain $index: $west_count top flops, [[$entry getInst] getName], [[$exit getInst] getName], $east_count top flops"
  set longest [expr {max($longest, $west_count + $east_count)}]
}

# Chain 24, the register port's flops
set in_term [$block findBTerm "scan_in\[24\]"]
set out_term [$block findBTerm "scan_out\[24\]"]
set out_net [$out_term getNet]
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
}
set in_net [$in_term getNet]
if {$in_net eq "NULL"} {
  set in_net [odb::dbNet_create $block "scan_in_24"]
  $in_term connect $in_net
}
set order [walk [port_location $in_term] $port_flops]
set last_net [stitch $in_net $order]
$out_term disconnect
odb::dbNet_destroy $out_net
$out_term connect $last_net
puts "scan chain 24: [llength $order] reg_clk flops"

eliminate_dead_logic
global_connect
puts "scan stitch: 25 chains, top flops west [llength $west], east [llength $east], reg_clk [llength $port_flops]; longest top share $longest"
