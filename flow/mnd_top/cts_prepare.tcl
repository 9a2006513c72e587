# SRAM clock pins off the tree

# The tree builder would give the five SRAMs a macro tree of their own. Their
# clock pins are cut from their gates here and joined again in cts_repair.tcl,
# so that each gate is a sink of the register tree. The partitions stay on the
# tree, which balances them by the insertion delay of their timing views.
set block [ord::get_db_block]
set db [ord::get_db]
set flavour [string map {SLVT SL LVT L RVT R} [lindex $::env(ASAP7_USE_VT) 0]]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mnd_ink"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  dict set ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect

  # Each gate drives its clock pin over the macro's edge
  set gate [[$net getFirstOutput] getInst]
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$flavour]
}
puts "cts: [dict size $::sram_clocks] SRAM clock pins detached"
if {[dict size $::sram_clocks] != 5} {
  error "expected 5 SRAMs, found [dict size $::sram_clocks]"
}

# Rows of the gap back for the tree
# The gaps' rows were cut during placement, to keep logic out of the
# crossing wires. The tree builder places buffers on the straight lines to
# the partitions' clock pins and at the middle of the die, and without rows
# there the legaliser moved them up to 350 um, which put 2.5 ns of latency on
# some registers. The rows come back now, with taps, so that clock and repair
# buffers stand where they were placed.
source $::env(TOP_PLAN_TCL)
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set halo [ord::microns_to_dbu 0.5]
set restored 0
set taps 0
foreach box $top_plan(gap_keepouts) {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set levels {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y >= $y0 && $row_y < $y1 && ![dict exists $levels $row_y]} {
      dict set levels $row_y $row
    }
  }
  dict for {row_y reference} $levels {
    set site [$reference getSite]
    set site_width [$site getWidth]
    set origin [lindex [$reference getOrigin] 0]
    set start [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
    set end [expr {$origin + int(floor(double($x1 - $origin) / $site_width)) * $site_width}]
    # Clear of the macros and their halo. A row that touches a partition's
    # edge is left out too, since its outer rail would lie on the edge, where
    # the partition's blockage cuts it off from the M5 straps (PDN-0179).
    set row_top [expr {$row_y + [$site getHeight]}]
    foreach macro_box $macro_boxes {
      if {[$macro_box yMax] < $row_y || [$macro_box yMin] > $row_top} {
        continue
      }
      if {[$macro_box xMax] + $halo <= $start || [$macro_box xMin] - $halo >= $end} {
        continue
      }
      if {[$macro_box xMin] - $halo <= $start} {
        set start [expr {$origin + int(ceil(double([$macro_box xMax] + $halo - $origin) / $site_width)) * $site_width}]
      } else {
        set end [expr {$origin + int(floor(double([$macro_box xMin] - $halo - $origin) / $site_width)) * $site_width}]
      }
    }
    set sites [expr {($end - $start) / $site_width}]
    if {$sites <= 0} {
      continue
    }
    set orient [$reference getOrient]
    odb::dbRow_create $block "gap_row_${restored}" $site $start $row_y $orient HORIZONTAL $sites $site_width
    incr restored

    set tap_pitch [expr {[ord::microns_to_dbu 20.0] / $site_width * $site_width}]
    set last [expr {$end - [$tap_master getWidth]}]
    for {set x $start} {$x <= $last} {incr x $tap_pitch} {
      set tap [odb::dbInst_create $block $tap_master "gap_tap_${taps}"]
      $tap setOrient $orient
      $tap setLocation $x $row_y
      $tap setPlacementStatus LOCKED
      incr taps
    }
  }
}
puts "cts: $restored gap rows restored with $taps taps"

# Abutting rows joined into one
# pdngen gives each row's rail pair its own M1-M2 via array, and where two
# rows abut it keeps only one of the two arrays, since their end cuts are too
# close. The rail of the other row then reached the grid only along M1, 20 um
# and more, which dropped 4.9% at full load in the west lane's mouth.
set levels {}
foreach row [$block getRows] {
  dict lappend levels [lindex [$row getOrigin] 1] $row
}
set joined 0
dict for {row_y rows} $levels {
  set rows [lsort -command { apply {{a b} {
    expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}
  }} } $rows]
  set run [list [lindex $rows 0]]
  foreach row [concat [lrange $rows 1 end] {{}}] {
    set last [lindex $run end]
    if {$row ne {} && [[$last getBBox] xMax] == [lindex [$row getOrigin] 0]
        && [[$last getSite] getName] eq [[$row getSite] getName]
        && [$last getOrient] eq [$row getOrient]} {
      lappend run $row
      continue
    }
    if {[llength $run] > 1} {
      set first [lindex $run 0]
      set name [$first getName]
      set site [$first getSite]
      set orient [$first getOrient]
      set start [lindex [$first getOrigin] 0]
      set end [[$last getBBox] xMax]
      foreach old $run {
        odb::dbRow_destroy $old
      }
      set site_width [$site getWidth]
      odb::dbRow_create $block $name $site $start $row_y $orient HORIZONTAL \
        [expr {($end - $start) / $site_width}] $site_width
      incr joined [expr {[llength $run] - 1}]
    }
    set run [list $row]
  }
}
puts "cts: $joined abutting rows joined to their neighbours"

# Grid again, with rails on the restored rows
# The rails were drawn at the floorplan, when the gaps had no rows. The
# supply pins go too: with the floorplan's pins still on the die's edge,
# pdngen ended the M8 straps at the outer M9 straps and left the pins on the
# east edge unconnected (PSM-0069).
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(TOP_PDN_TCL)
pdngen
global_connect
source [file join [file dirname [info script]] final_layers.tcl]
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} {
    error "the $net_name grid leaves cells unconnected"
  }
}

source [file join [file dirname [info script]] clock_trunk.tcl]
