# Clock drivers beside their sinks, before global routing

# A tree buffer whose branch point falls on an SRAM is pushed back to the
# SRAM's edge on its parent's side, which can be the far side from its own
# registers. Each leaf is mended here, without a new tree: the driver moves
# to its largest group of registers, and every other group gets a twin of the
# driver on the same input net, at the same depth. Buffers higher up stay
# where they are, since moving one shifts every register below it and undoes
# the latency balance. A clock gate also stays, because its enable is timed,
# and gets a buffer beside its registers instead.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The builder's leaf regions are about 12 by 13 um here, so a driver more
# than 10 um outside the box of its registers has been pushed away.
set reach [expr {10 * $dbu}]
set flavour [string map {SLVT SL LVT L RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
set gate_buffer [$db findMaster BUFx12_ASAP7_75t_$flavour]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# buffers and inverters: one input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# {x y} of a pin
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Manhattan distance from a point to the box around some pins
proc outside {x y iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs], 0)}]
  set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys], 0)}]
  return [expr {$dx + $dy}]
}

# An instance centred on the mean of some pins, inside the core
proc place_at_pins {inst iterms} {
  set core [[ord::get_db_block] getCoreArea]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc across_sram {a b srams} {
  lassign [pin_xy $a] xa ya
  lassign [pin_xy $b] xb yb
  foreach box $srams {
    if {min($ya, $yb) > [$box yMin] && max($ya, $yb) < [$box yMax]
        && min($xa, $xb) < [$box xMin] && max($xa, $xb) > [$box xMax]} {
      return 1
    }
  }
  return 0
}

# Sinks that no SRAM separates share a group, and groups come largest first.
# A sink beyond an SRAM's end joins both sides, since a wire can pass there.
proc groups_of {sinks srams} {
  set groups {}
  foreach sink $sinks {
    set joined [list $sink]
    set others {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {![across_sram $sink $member $srams]} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend others $group
      }
    }
    set groups [concat $others [list $joined]]
  }
  set sized [lmap group $groups {list [llength $group] $group}]
  lmap entry [lsort -integer -decreasing -index 0 $sized] {lindex $entry 1}
}

# A new clock net that takes over some sinks
proc new_clock_net {name iterms} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# tree nets, from the clock port down
set tree {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level]} {
  lappend tree {*}$level
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [output_net $inst]
        }
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend next [output_net $inst]
      }
    }
  }
  set level $next
}

set moved 0
set twins 0
set buffered 0
foreach net $tree {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL"} {
    continue
  }
  set driver [$driver_pin getInst]

  # Dummy loads drive nothing and go where the driver goes.
  set sinks {}
  set dummies {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver_pin} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] eq "NULL"} {
      lappend dummies $inst
      continue
    }
    if {![is_repeater $inst] && ![is_gate $inst]} {
      set leaf 1
    }
    lappend sinks $iterm
  }
  if {!$leaf} {
    continue
  }
  lassign [pin_xy $driver_pin] driver_x driver_y

  if {[is_gate $driver]} {
    if {[outside $driver_x $driver_y $sinks] > $reach} {
      set buffer [odb::dbInst_create $block $gate_buffer clock_near_$buffered]
      [$buffer findITerm A] connect [new_clock_net clock_near_net_$buffered [list $driver_pin]]
      [$buffer findITerm Y] connect $net
      place_at_pins $buffer $sinks
      incr buffered
    }
    continue
  }

  set groups [groups_of $sinks $srams]

  # The driver serves the largest group, and a twin each other one.
  if {[outside $driver_x $driver_y [lindex $groups 0]] > $reach} {
    place_at_pins $driver [lindex $groups 0]
    foreach dummy $dummies {
      place_at_pins $dummy [lindex $groups 0]
    }
    incr moved
  }
  foreach group [lrange $groups 1 end] {
    set twin [odb::dbInst_create $block [$driver getMaster] clock_twin_$twins]
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect [new_clock_net clock_twin_net_$twins $group]
    place_at_pins $twin $group
    incr twins
  }
}
puts "clock drivers: $moved moved to their sinks, $twins twins, $buffered buffers after gates"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
