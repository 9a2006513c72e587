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
