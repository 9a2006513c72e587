# One mode's constraints of a level, written out against its final database
# openroad -exit scripts/handoff_sdc.tcl, with HANDOFF_LIBS, HANDOFF_ODB,
# HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_OUT and SIGNOFF_MODE set

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets take a reference pin at the registers' mean clock
# arrival, which the constraints measure only on a built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUT)
