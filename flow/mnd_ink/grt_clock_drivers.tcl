# Clock drivers beside their sinks, before global routing

# A tree buffer whose branch point falls on an SRAM is pushed back to the
# SRAM's edge on its parent's side, which can be the far side from its own
# registers. Each leaf is mended here, without a new tree: the driver moves
# to its largest group of registers, and every other group gets a twin of the
# driver on the same input net, at the same depth. Buffers higher up stay
# where they are, since moving one shifts every register below it and undoes
# the latency balance. A clock gate also stays, because its enable is timed,
# and gets a buffer beside its registers instead.
#
# The builder centres a gate's tree on the box of all its registers. A few
# pass registers that placement pulled west stretch that box over the whole
# partition, so the branch points stand far from the east column and far
# from the stragglers alike. Registers that such a branch buffer drives
# directly get a leaf buffer of their own, and a leaf whose path runs out and
# back again is fed by a chain of twins along the direct line instead. Both
# keep the depth of the leaves beside them.
#
# The builder also fills its leaves by count, about ten registers each. The
# ungated tree and the line gate's tree have few registers spread along the
# partition, so some of their leaves took registers from 100 um apart. Such a
# leaf is split into groups like the SRAM-separated ones.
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
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  place_at $inst [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# An instance centred on a point, inside the core
proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {round($x) - [$master getWidth] / 2}]
  set y [expr {round($y) - [$master getHeight] / 2}]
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
# With a gap, a sink also needs a member of the group within that distance.
proc groups_of {sinks srams {gap 0}} {
  set groups {}
  foreach sink $sinks {
    set joined [list $sink]
    set others {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if {$gap && [distance [pin_xy $sink] [pin_xy $member]] > $gap} {
          continue
        }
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
proc tree_nets {} {
  set tree {}
  set level [list [[[ord::get_db_block] findBTerm clk] getNet]]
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
  return $tree
}

# Manhattan distance between two {x y} points
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# half perimeter of the box around some pins
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Delay buffers that cts_balance.tcl put in front of a leaf, top first. Each
# drives that leaf alone.
proc delays_above {leaf} {
  set delays {}
  set input [[$leaf findITerm A] getNet]
  while {[llength [$input getITerms]] == 2 && [$input getFirstOutput] ne "NULL"} {
    set upper [[$input getFirstOutput] getInst]
    if {![string match clock_delay_* [$upper getName]] || ![is_repeater $upper]} {
      break
    }
    set delays [linsert $delays 0 $upper]
    set input [[$upper findITerm A] getNet]
  }
  return $delays
}

# A chain of buffers spread evenly from its input's driver towards some pins
proc place_between {chain iterms} {
  if {![llength $chain]} {
    return
  }
  lassign [pin_xy [[[[lindex $chain 0] findITerm A] getNet] getFirstOutput]] start_x start_y
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {double($sum_x) / [llength $iterms]}]
  set end_y [expr {double($sum_y) / [llength $iterms]}]
  set step 0
  foreach inst $chain {
    incr step
    set fraction [expr {double($step) / ([llength $chain] + 1)}]
    place_at $inst [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]
  }
}

# The leaves within the slew limit here drive up to about 80 um of wire. A
# leaf whose registers span more is split where they lie over 30 um apart.
set span_limit [expr {80 * $dbu}]
set gap [expr {30 * $dbu}]
set far [expr {60 * $dbu}]

set moved 0
set twins 0
set buffered 0
set split 0
set spread 0
set delay_twins 0
foreach net [tree_nets] {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL"} {
    continue
  }
  set driver [$driver_pin getInst]

  # Dummy loads drive nothing and go where the driver goes.
  set sinks {}
  set dummies {}
  set registers {}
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
      lappend registers $iterm
    }
    lappend sinks $iterm
  }
  if {![llength $registers]} {
    continue
  }

  # registers beside branches
  if {[llength $registers] < [llength $sinks]} {
    foreach group [groups_of $registers $srams] {
      set buffer [odb::dbInst_create $block $gate_buffer clock_leaf_$split]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect [new_clock_net clock_leaf_net_$split $group]
      place_at_pins $buffer $group
      incr split
    }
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

  set halfway 0
  if {[span $sinks] > $span_limit} {
    set groups [groups_of $sinks $srams $gap]
    if {[llength $groups] > 1} {
      incr spread
      set halfway 1
    }
  } else {
    set groups [groups_of $sinks $srams]
  }

  # The driver serves the largest group, and a twin each other one. The delay
  # buffers in front of a moved driver are spread along its new path, because
  # a BUFx2 reaches little more than 60 um within the slew limit. Each twin
  # gets copies of them along its own path.
  #
  # The halves of a split leaf without delay buffers hang straight on the net
  # above. Where a half lies over 60 um from that net's driver, its buffer
  # goes halfway along, so the two nets share the length.
  set delays [delays_above $driver]
  if {[llength $delays]} {
    set halfway 0
  }
  set feed_xy [pin_xy [[[$driver findITerm A] getNet] getFirstOutput]]
  if {[outside $driver_x $driver_y [lindex $groups 0]] > $reach} {
    foreach inst [concat [list $driver] $dummies] {
      place_at_pins $inst [lindex $groups 0]
    }
    place_between $delays [lindex $groups 0]
    if {$halfway && [outside {*}$feed_xy [lindex $groups 0]] > $far} {
      place_between [list $driver] [lindex $groups 0]
    }
    incr moved
  }
  foreach group [lrange $groups 1 end] {
    set feed [[[lindex [concat $delays [list $driver]] 0] findITerm A] getNet]
    set copies {}
    foreach delay $delays {
      set copy [odb::dbInst_create $block [$delay getMaster] clock_twin_delay_$delay_twins]
      [$copy findITerm A] connect $feed
      set feed [odb::dbNet_create $block clock_twin_delay_net_$delay_twins]
      $feed setSigType CLOCK
      [$copy findITerm Y] connect $feed
      lappend copies $copy
      incr delay_twins
    }
    set twin [odb::dbInst_create $block [$driver getMaster] clock_twin_$twins]
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect [new_clock_net clock_twin_net_$twins $group]
    place_at_pins $twin $group
    place_between $copies $group
    if {$halfway && [outside {*}$feed_xy $group] > $far} {
      place_between [list $twin] $group
    }
    incr twins
  }
}
puts "clock drivers: $moved moved to their sinks, $twins twins ($delay_twins delay buffers with them),\
  $buffered buffers after gates, $split leaf buffers for registers beside branches, $spread spread leaves split"

# Branch buffers left behind their children
# The builder puts a branch point where the H-tree of the whole gate would
# have it, so a level whose children sit in one corner gets a branch net that
# runs out and back (the pass tree's east column, for example). Where at
# least five children, and half of them, lie in one group over 20 um away,
# the buffer moves to the nearest edge of that group's box. The length then
# sits on its input net, which has few loads, and the path to each leaf stays
# the same. The other children stay on the net. Most of them are stragglers
# that the detour step below takes off, and twins for them loaded the input
# net to 150 ps on the placement estimate.
set branch_reach [expr {20 * $dbu}]
set branches 0
foreach net [tree_nets] {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL" || ![is_repeater [$driver_pin getInst]]} {
    continue
  }
  set driver [$driver_pin getInst]
  set sinks {}
  set dummies {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver_pin} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] eq "NULL"} {
      lappend dummies $inst
    } elseif {[is_repeater $inst] || [is_gate $inst]} {
      lappend sinks $iterm
    } else {
      incr registers
    }
  }
  if {$registers || [llength $sinks] < 2} {
    continue
  }
  set groups [groups_of $sinks $srams $gap]
  set main [llength [lindex $groups 0]]
  lassign [pin_xy $driver_pin] driver_x driver_y
  if {$main < 5 || 2 * $main < [llength $sinks]
      || [outside $driver_x $driver_y [lindex $groups 0]] <= $branch_reach} {
    continue
  }

  set xs {}
  set ys {}
  foreach iterm [lindex $groups 0] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  foreach inst [concat [list $driver] $dummies] {
    place_at $inst $x $y
  }
  puts [format "clock branch: %s moved %.1f um towards its %d children" [$driver getName] \
    [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}] [llength [lindex $groups 0]]]
  incr branches
}
puts "clock branches: $branches moved"

# port registers
set port_registers {}
foreach pin [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

# Detours of port registers
# A leaf's path from each buffer above it is compared with the direct
# distance, up to the first gate. Where the longest saving is over 50 um,
# twins of the buffers in between go on the direct line and the leaf moves
# onto the last one. Leaves that share that buffer and lie within 40 um of
# each other share a chain, and the chains below one buffer hang on a twin
# beside it, so that their wires load none of the tree's own nets. Only
# leaves of port registers below a gate are mended, since only those are held
# to the mean arrival, and the ungated registers are balanced leaf by leaf in
# cts_balance.tcl, which counts their detours in. A chain never starts on the
# gate, whose ICGx1 drives a single buffer.
set detour_limit [expr {50 * $dbu}]
set share_reach [expr {40 * $dbu}]
set chains {}
foreach net [tree_nets] {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL" || ![is_repeater [$driver_pin getInst]]} {
    continue
  }
  set leaf [$driver_pin getInst]
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst] && ![is_gate $inst] && [dict exists $port_registers [$inst getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    continue
  }

  set here [pin_xy [$leaf findITerm A]]
  set path 0
  set above {}
  set best 0
  set best_top ""
  set input [[$leaf findITerm A] getNet]
  set gated 0
  while {[$input getFirstOutput] ne "NULL"} {
    set upper [[$input getFirstOutput] getInst]
    if {[is_gate $upper]} {
      set gated 1
      break
    }
    set upper_xy [pin_xy [$input getFirstOutput]]
    set path [expr {$path + [distance $here $upper_xy]}]
    set saving [expr {$path - [distance $upper_xy [pin_xy [$leaf findITerm A]]]}]
    if {[llength $above] && $saving > $best} {
      set best $saving
      set best_top [list $upper $above]
    }
    set above [linsert $above 0 $upper]
    set here [pin_xy [$upper findITerm A]]
    set input [[$upper findITerm A] getNet]
  }
  if {!$gated || $best <= $detour_limit} {
    continue
  }

  lassign $best_top top between
  set leaf_xy [pin_xy [$leaf findITerm A]]
  set joined 0
  for {set i 0} {$i < [llength $chains]} {incr i} {
    lassign [lindex $chains $i] chain_top chain_between chain_leaves
    if {$chain_top eq $top && [distance [pin_xy [[lindex $chain_leaves 0] findITerm A]] $leaf_xy] < $share_reach} {
      lset chains $i 2 [concat $chain_leaves [list $leaf]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend chains [list $top $between [list $leaf]]
  }
  puts [format "clock detour: %s below %s, %.1f um saved" [$leaf getName] [$top getName] [expr {double($best) / $dbu}]]
}

# Chains below one top buffer share a root twin only where their first twins
# lie within 40 um of each other. One root for chains that leave in every
# direction carried over 200 um of wire.
#
# Where a top buffer that hangs on a gate gets more than one root, the roots
# hang on one more twin beside the gate instead, because the ICGx1 reached
# 73 ps at SS with four roots beside its own buffer. The chained leaves sit one level deeper, which
# suits them, since they came 1 to 27 ps ahead of the mean at SS.
set chain_twins 0
set roots {}
set top_roots {}
foreach chain $chains {
  lassign $chain top between leaves
  set inputs [lmap leaf $leaves {$leaf findITerm A}]
  lassign [pin_xy [[output_net $top] getFirstOutput]] start_x start_y
  set sum_x 0
  set sum_y 0
  foreach pin $inputs {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {double($sum_x) / [llength $inputs]}]
  set end_y [expr {double($sum_y) / [llength $inputs]}]

  set first_x [expr {$start_x + ($end_x - $start_x) / [llength $between]}]
  set first_y [expr {$start_y + ($end_y - $start_y) / [llength $between]}]
  set feed ""
  foreach entry $roots {
    lassign $entry root_top root_x root_y root_net
    if {$root_top eq $top && [distance [list $root_x $root_y] [list $first_x $first_y]] < $share_reach} {
      set feed $root_net
      break
    }
  }
  if {$feed eq ""} {
    set root [odb::dbInst_create $block [$top getMaster] clock_chain_root_[llength $roots]]
    [$root findITerm A] connect [[$top findITerm A] getNet]
    dict lappend top_roots $top $root
    set feed [odb::dbNet_create $block clock_chain_root_net_[llength $roots]]
    $feed setSigType CLOCK
    [$root findITerm Y] connect $feed
    place_at_pins $root [list [$top findITerm A]]
    lappend roots [list $top $first_x $first_y $feed]
  }
  set step 0
  foreach upper $between {
    incr step
    set twin [odb::dbInst_create $block [$upper getMaster] clock_chain_$chain_twins]
    [$twin findITerm A] connect $feed
    set fraction [expr {double($step) / [llength $between]}]
    place_at $twin [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]
    if {$step < [llength $between]} {
      set feed [odb::dbNet_create $block clock_chain_net_$chain_twins]
      $feed setSigType CLOCK
      [$twin findITerm Y] connect $feed
    } else {
      [$twin findITerm Y] connect [new_clock_net clock_chain_net_$chain_twins $inputs]
    }
    incr chain_twins
  }
}

set feeds 0
dict for {top top_root_list} $top_roots {
  set source [[$top findITerm A] getNet]
  if {[llength $top_root_list] < 2 || ![is_gate [[$source getFirstOutput] getInst]]} {
    continue
  }
  set gate_feed [odb::dbInst_create $block [$top getMaster] clock_chain_feed_$feeds]
  [$gate_feed findITerm A] connect $source
  set feed_net [odb::dbNet_create $block clock_chain_feed_net_$feeds]
  $feed_net setSigType CLOCK
  [$gate_feed findITerm Y] connect $feed_net
  place_at_pins $gate_feed [list [$top findITerm A]]
  foreach root $top_root_list {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $feed_net
  }
  incr feeds
}
puts "clock detours: [llength $chains] chains of $chain_twins twins on [llength $roots] twins of their top buffer,\
  $feeds feed twins beside a gate"

# Gates across an SRAM from their buffer
# A gate's first buffer can be pushed to the far side of an SRAM from the
# gate, and then the ICGx1 drives the crossing (97 ps at SS on 36 um). Such a
# buffer moves beside the gate, so that the BUFx12 drives the crossing. Its
# children stay where they are, and the path to each register keeps its
# length.
set gate_sides 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set gate_pin [$inst findITerm GCLK]
  set net [$gate_pin getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $gate_pin} {
      set buffer [$iterm getInst]
      set buffer_pin $iterm
    }
  }
  if {![is_repeater $buffer] || [output_net $buffer] eq "NULL" || ![across_sram $gate_pin $buffer_pin $srams]} {
    continue
  }
  lassign [pin_xy $buffer_pin] old_x old_y
  place_at_pins $buffer [list $gate_pin]
  lassign [pin_xy $buffer_pin] x y
  puts [format "clock gate: %s moved %.1f um to its gate %s" [$buffer getName] \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] [$inst getName]]
  incr gate_sides
}
puts "clock gates across an SRAM: $gate_sides first buffers moved"

# Branches across an SRAM
# Over a window bank's SRAM a clock net can cross only on M6, and the eight
# entries of a bank build the same H-tree from the same spot, so their first
# levels all cross at one height. The router sends whichever comes last
# around the SRAM's end or along it to a free row, which doubles its wire.
# Children across an SRAM from their branch buffer therefore go on a twin of
# it, placed beside it on the same input net. Depth stays the same, and each
# net carries half the load, so a detour no longer takes it over the limit.
# Only gate trees below an ICGx1 that drives a single buffer are treated,
# since a twin at the first level is one more load on the gate. A gate more
# than 10 um from its buffer is left alone too, because the bank control
# gate (19 um) went from 58 to 74 ps at SS with the twin.
proc below_single_gate {inst reach} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    set upper [$input getFirstOutput]
    if {$upper eq "NULL"} {
      return 0
    }
    set below [$inst findITerm A]
    set inst [$upper getInst]
    if {[is_gate $inst]} {
      return [expr {[llength [$input getITerms]] == 2 && [distance [pin_xy $upper] [pin_xy $below]] <= $reach}]
    }
    if {![is_repeater $inst] || [string match *delay* [$inst getName]]} {
      return 0
    }
  }
}

set crossings 0
foreach net [tree_nets] {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL" || ![is_repeater [$driver_pin getInst]]} {
    continue
  }
  set driver [$driver_pin getInst]
  if {![below_single_gate $driver $reach]} {
    continue
  }
  set near {}
  set far {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver_pin} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] eq "NULL"} {
      continue
    }
    if {![is_repeater $inst] && ![is_gate $inst]} {
      incr registers
    } elseif {[across_sram $driver_pin $iterm $srams]} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {$registers || ![llength $near] || [llength $far] < 2} {
    continue
  }

  set twin [odb::dbInst_create $block [$driver getMaster] clock_across_$crossings]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect [new_clock_net clock_across_net_$crossings $far]
  place_at_pins $twin [list [$driver findITerm A]]
  incr crossings
}
puts "clock branches across an SRAM: $crossings twins"

# SRAM clock pins
# An ICGx4 that drives a macro's clock pin (about 25 fF) switches at 86 to
# 89 ps at SS, and an ICGx5 still reads 71 ps. A BUFx12 beside the gate
# takes the pin instead, which moves the SRAM's clock 2 ps later at SS and
# 5 ps at FF.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set gate_pin [$inst findITerm GCLK]
  set net [$gate_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set macro_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {!$macro_pins} {
    continue
  }
  set buffer [odb::dbInst_create $block $gate_buffer clock_sram_$sram_buffers]
  [$buffer findITerm A] connect [new_clock_net clock_sram_net_$sram_buffers [list $gate_pin]]
  [$buffer findITerm Y] connect $net
  place_at_pins $buffer [list $gate_pin]
  incr sram_buffers
}
puts "clock gates of SRAMs: $sram_buffers buffers after the gate"

# Clock port
# The port is modelled as a BUFx4, which reaches 72 ps at SS over the 80 um
# from the pin to the root buffer. A BUFx12 beside the pin drives that wire
# instead. It adds the same delay to every register.
set port_net [[$block findBTerm clk] getNet]
set port_loads [$port_net getITerms]
set port_buffer [odb::dbInst_create $block $gate_buffer clock_port]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
[$port_buffer findITerm Y] connect [new_clock_net clock_port_net $port_loads]
[$port_buffer findITerm A] connect $port_net
place_at $port_buffer [$port_box xCenter] [$port_box yCenter]
puts "clock port: [llength $port_loads] loads on a buffer beside the pin"

# Wide buffer nets
# The weighted gate's first buffer drives 16 buffers spread over 37 by 28 um
# (169 um of wire, 64 ps at SS). Where a buffer drives more than 8 buffers
# over a box of more than 60 um (half perimeter), the loads split at the
# median of the box's longer side, and the second half goes on a twin beside
# the driver. Both halves keep their depth. The accumulator gates' first nets
# (16 loads over 51 and 54 um) read 52 ps at SS and are left alone.
set wide_loads 8
set wide_span [expr {60 * $dbu}]
set wide_twins 0
foreach net [tree_nets] {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL" || ![is_repeater [$driver_pin getInst]]} {
    continue
  }
  set driver [$driver_pin getInst]
  set sinks {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver_pin} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [is_gate $inst]} {
      lappend sinks $iterm
    } else {
      incr registers
    }
  }
  if {$registers || [llength $sinks] <= $wide_loads || [span $sinks] <= $wide_span} {
    continue
  }

  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ranked [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [pin_xy $iterm] $axis]}]]
  set second [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 0}]

  set twin [odb::dbInst_create $block [$driver getMaster] clock_wide_$wide_twins]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect [new_clock_net clock_wide_net_$wide_twins $second]
  place_at_pins $twin [list [$driver findITerm A]]
  puts [format "clock wide net: %s split, %d of %d loads on %s" [$net getName] [llength $second] [llength $sinks] [$twin getName]]
  incr wide_twins
}
puts "clock wide nets: $wide_twins twins"

# Long delay buffers
# A BUFx2 from cts_balance.tcl that the drivers step spread halfway along a
# moved leaf's path can stand 47 um from its load, 69 ps at SS. Beyond 35 um
# it becomes a BUFx4, which takes 2.5 ps off the path at SS.
set delay_reach [expr {35 * $dbu}]
set delay_master [$db findMaster BUFx4_ASAP7_75t_$flavour]
set long_delays 0
foreach net [tree_nets] {
  set driver_pin [$net getFirstOutput]
  if {$driver_pin eq "NULL" || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver [$driver_pin getInst]
  if {![string match BUFx2_* [[$driver getMaster] getName]] || ![string match *delay* [$driver getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver_pin} {
      set load $iterm
    }
  }
  if {[distance [pin_xy $driver_pin] [pin_xy $load]] <= $delay_reach} {
    continue
  }
  $driver swapMaster $delay_master
  puts [format "clock delay: %s to BUFx4, %.1f um from %s" [$driver getName] \
    [expr {double([distance [pin_xy $driver_pin] [pin_xy $load]]) / $dbu}] [[$load getInst] getName]]
  incr long_delays
}
puts "clock delays beyond 35 um: $long_delays"

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
