# Clock trunk of mnd_top

# The top's clk sinks lie in five places far apart (the west lane north and
# south of the gap, the gap west and east of the column gap, the east lane)
# besides the four partitions' clk pins, with the partitions in between, where
# the top has no rows. The tree builder's geometric tree put its branch points
# over the partitions, and every buffer that the legaliser moved unbalanced
# its branch. The trunk is therefore placed here: a root by the west lane and
# a chain of buffers along the gap, with one tap for each region and one for
# each pair of partition pins. The builder then grows a tree below each tap
# and below each clock gate, and cts_balance.tcl evens out the taps.
set block [ord::get_db_block]
set db [ord::get_db]
set flavour [string map {SLVT SL LVT L RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_$flavour]

set lane_east [expr {[lindex $top_plan(west_lane) 0] + [lindex $top_plan(west_lane) 1]}]
set lane_middle [expr {[lindex $top_plan(west_lane) 0] + [lindex $top_plan(west_lane) 1] / 2}]
set gap_middle [expr {[lindex $top_plan(row_gap) 0] + [lindex $top_plan(row_gap) 1] / 2}]
set column_gap [lindex $top_plan(column_gap) 0]
set east_lane [lindex $top_plan(east_lane) 0]
set east_middle [expr {$east_lane + [lindex $top_plan(east_lane) 1] / 2}]

proc micron_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc add_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  [$inst findITerm Y] connect $out_net
  return $out_net
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [micron_point $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc region_of {x y bounds} {
  dict with bounds {
    if {$x < $lane_east + 1.0} {
      return [expr {$y >= $gap_middle ? "lane_north" : "lane_south"}]
    }
    if {$x >= $east_lane - 1.0} {
      return east_lane
    }
    return [expr {$x < $column_gap ? "gap_west" : "gap_east"}]
  }
}

set bounds [dict create lane_east $lane_east gap_middle $gap_middle east_lane $east_lane \
  column_gap $column_gap]

# Loads in groups, each load within a gap of another in its group
proc clusters {iterms gap} {
  set groups {}
  foreach iterm $iterms {
    set point [micron_point $iterm]
    set joined [list [list $iterm $point]]
    set apart {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [lindex $member 1] x y
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $gap} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend apart $group
      }
    }
    set groups [concat $apart [list $joined]]
  }
  return [lmap group $groups { lmap member $group { lindex $member 0 } }]
}

# Clock gates split by region and by gaps
# The tree builder clones a gate whose registers lie in groups far apart, but
# it left the clone's clock pin open when the gate hung on a tap net, and the
# clone's registers had no clock. Each gate is split here instead: a copy for
# each group of its registers, beside them, and the gate keeps its largest
# group. A group ends at a region's edge or at a gap of more than 30 um,
# because the builder fills its leaves by count over the box of all the
# gate's registers, and a leaf of the broadcast bank took registers from two
# clumps 70 um apart.
set clock_net [[$block findBTerm clk] getNet]
set split_gap 30.0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set by_region {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [micron_point $load] x y
      dict lappend by_region [region_of $x $y $bounds] $load
    }
  }
  set groups {}
  dict for {region loads} $by_region {
    foreach cluster [clusters $loads $split_gap] {
      dict set groups [list $region [dict size $groups]] $cluster
    }
  }
  set largest ""
  dict for {key loads} $groups {
    if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
      set largest $key
    }
  }
  dict for {key loads} $groups {
    if {$key eq $largest} {
      # A gate left in another region would hang on that region's tap, and
      # one left between its groups would drive a long wire to its tree
      lassign [micron_point [$inst findITerm CLK]] x y
      if {[region_of $x $y $bounds] ne [lindex $key 0] || [dict size $groups] > [dict size $by_region]} {
        lassign [centroid $loads] x y
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      }
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy_$copies]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block clock_gate_copy_net_$copies]
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    lassign [centroid $loads] x y
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
puts "cts: $copies clock gate copies"

# Sinks by region
set regions {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne "mnd_ink"} {
      error "[$inst getName] is a macro on the clock net"
    }
    lassign [micron_point $iterm] x y
    set region [expr {$x < $column_gap ? "west_pins" : "east_pins"}]
  } else {
    lassign [micron_point $iterm] x y
    set region [region_of $x $y $bounds]
  }
  dict lappend regions $region $iterm
}

# Trunk: the root by the lane, then a chain along the gap
set root_net [add_buffer clock_trunk_root $trunk_master $lane_middle $gap_middle $clock_net]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_root"} {
    $iterm disconnect
  }
}

# Repeaters keep each trunk wire within 40 um. Unrepeated, the three
# wires of 80 to 110 um read 6 to 12 ps slower each once routed than the
# global route's estimate, on which the taps are balanced, and the east
# partitions' clock came 34 ps late.
set trunk_step 40.0
set west_pins_x [lindex [centroid [dict get $regions west_pins]] 0]
set east_pins_x [lindex [centroid [dict get $regions east_pins]] 0]
set chain {}
set net $root_net
set from $lane_middle
set repeaters 0
foreach {name x} [list west $west_pins_x middle $column_gap east $east_pins_x] {
  set pieces [expr {int(ceil(abs($x - $from) / $trunk_step))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set repeater_x [expr {$from + ($x - $from) * $piece / $pieces}]
    set net [add_buffer clock_trunk_repeater_[incr repeaters] $trunk_master $repeater_x $gap_middle $net]
  }
  set net [add_buffer clock_trunk_$name $trunk_master $x $gap_middle $net]
  dict set chain $name $net
  set from $x
}

# Taps, each at its sinks' centre and fed from the nearest trunk node
set feeds [dict create lane_north $root_net lane_south $root_net \
  west_pins [dict get $chain west] gap_west [dict get $chain west] \
  east_pins [dict get $chain east] gap_east [dict get $chain east] \
  east_lane [dict get $chain east]]
set tap_nets {}
dict for {region iterms} $regions {
  lassign [centroid $iterms] x y
  if {$region eq "east_lane"} {
    set x $east_middle
  }
  # The lane taps stand 31 and 52 um north and south of the root, and the
  # heads of their delay chains, once legal, up to 63 um. The root drove
  # those wires alone, and the south one read 34.8 ps in one global route
  # and 66.0 ps in the next with the same tree (runs/top_clock_3.rst), so
  # the lane feeds are repeated within the trunk's step as well.
  set feed [dict get $feeds $region]
  if {$region in {lane_north lane_south}} {
    set pieces [expr {int(ceil((abs($x - $lane_middle) + abs($y - $gap_middle)) / $trunk_step))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set feed [add_buffer clock_${region}_repeater_$piece $trunk_master \
        [expr {$lane_middle + ($x - $lane_middle) * $piece / $pieces}] \
        [expr {$gap_middle + ($y - $gap_middle) * $piece / $pieces}] $feed]
      incr repeaters
    }
  }
  set tap_net [add_buffer clock_tap_$region $trunk_master $x $y $feed]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  # A pin tap drives its two clk pins itself, which keeps the partitions' clock early
  if {![string match *_pins $region]} {
    lappend tap_nets [$tap_net getName]
  }
  puts [format "clock tap %-11s %4d sinks at (%.1f, %.1f)" $region [llength $iterms] $x $y]
}
set ::clock_taps [dict keys $regions]

# The builder grows trees below the taps, the clock gates and reg_clk only
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    lappend gated_nets [$net getName]
  }
}
# The builder splits -clk_nets at spaces and looks each name up as it
# stands, backslashes included, so the names are joined, not listed.
set clock_nets [join [concat $tap_nets $gated_nets reg_clk] " "]
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets {$clock_nets}"
puts "cts: trunk of [expr {[dict size $chain] + $repeaters + 1}] buffers, [llength $tap_nets] taps, [llength $gated_nets] gated nets"
