# Timing repair of the legalised placement

# The long wires of the register core between the west lane and the east
# column are left unbuffered by design-rule repair before legalisation, so
# setup is repaired here on placement parasitics. The buffers that repair adds
# join the regions they stand in before the cells are legalised again.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(PRE_DETAIL_PLACE_TCL)
detailed_placement {*}$::env(TOP_DETAIL_PLACEMENT_ARGS)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
