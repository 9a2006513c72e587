# Top constraints with scan_en given 9.9 ns of input delay, which leaves its
# tree 100 ps against the shift period (flat timing must fail on it)
source constraints/mnd_top.sdc
set_input_delay {*}$core -max 9900 [get_ports scan_en]
