# Scan flop swap for mnd_top

# Every DFFHQN becomes the SDFH of the same drive, as in the partition. The
# synchronisers are built from DFFASRHQN, which has no scan twin, and stay
# off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[1-3]_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    continue
  }
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    error "no SDFH$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    error "$name drives nothing"
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Only the synchronisers' flops may stay without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match SDFH* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  if {[$master isSequential]} {
    if {![string match DFFASRHQN* $master_name]} {
      error "[$inst getName] ($master_name) has no scan twin"
    }
    lappend plain [$inst getName]
  }
}
puts "scan swap: $swapped flops now SDFH, [llength $plain] synchroniser flops left without scan"
foreach name [lsort $plain] {
  puts "  $name"
}
