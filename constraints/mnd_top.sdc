# Palisade-MND top-level constraints (ps, fF)

# Sign-off names the mode. The flow reads this file without it and leaves
# scan_en and scan_mode free, so that the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# core clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# clock crossings
# The register port crosses through synchronisers for the request and done
# levels, and its address, data and read data are held stable behind them.
# The bound keeps each crossing within one core cycle, and hold is not
# judged, because the two clocks are unrelated.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10% each way.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Hold margin in the flow for what the top's own timing can't see. The
# partition's Liberty views hold one delay an arc, which the flat run found
# up to 14 ps longer than its shortest path from the partition's clock pin
# to scan_out at FF (runs/top_clock_2.rst), so the flow takes 5% more off
# them for hold. Sign-off keeps the plain derates, and the flat run judges
# these paths.
if {$mode eq "flow"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */mnd_ink]
}

# test mode
if {$mode eq "func"} {
  # Functional capture with the core reset from its synchroniser.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Shift: every flop takes SI, every clock gate is held open and the core
  # reset comes from rst_n directly.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
# In functional use the camera interface abuts and the status crosses a
# channel. On the tester every port sees the same driver and load.
set pixel_in [get_ports {pix_valid pix_rgb* pix_ref* pix_cov* pix_line_* pix_band_close}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
if {$mode ne "shift"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $pixel_in
  set_load 3 [get_ports pix_ready]
  set_load 10 [get_ports sts_*]
}

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# The port budgets count from the register nearest the mean of the top's own
# registers, and the flat run from the register nearest the mean of every
# register, which the partitions' registers set. The flat run found scan and
# pixel data inputs up to 6.6 ps short of hold at FF where the top's own
# timing met them (runs/top_clock_2.rst), so the flow's hold repair takes
# their budgets 15 ps earlier than sign-off does. The pixel controls feed the
# line and reset logic of the ingress and the table, whose hold repair
# stopped 43.8 ps short with budgets 20 ps earlier (runs/top_clock_3.rst).
# They are taken 12 ps earlier, which the tree step's repair still meets
# (runs/signoff_2.rst, seventh attempt), because one route to the next moves
# the lane's registers by about 7 ps.
set hold_in [expr {$mode eq "flow" ? -15 : 0}]
set hold_control [expr {$mode eq "flow" ? -12 : 0}]
set pixel_data [get_ports {pix_rgb* pix_ref* pix_cov*}]
set pixel_control [get_ports {pix_valid pix_line_* pix_band_close}]
set scan_data {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend scan_data [get_ports "scan_in\[$chain\]"]
}

set core_test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]
  scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
  scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set port_in [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[24]}]
set port_out [get_ports {reg_ack reg_rdata* scan_out[24]}]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 5000 [concat $pixel_in $core_test_in]
  set_output_delay {*}$core -max 5000 [concat [get_ports {pix_ready sts_*}] $core_test_out]
  set_input_delay {*}$port -max 5000 $port_in
  set_output_delay {*}$port -max 5000 $port_out
  set_input_delay {*}$core -min $hold_control $pixel_control
  set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -min $hold_in [concat $pixel_data $scan_data]
} else {
  set_input_delay {*}$core -max 400 $pixel_in
  set_output_delay {*}$core -max 400 [get_ports pix_ready]
  set_output_delay {*}$core -max 500 [get_ports sts_*]
  set_input_delay {*}$core -max 500 $core_test_in
  set_output_delay {*}$core -max 500 $core_test_out
  set_input_delay {*}$port -max 4500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
  set_output_delay {*}$port -max 4500 [get_ports {reg_ack reg_rdata*}]
  set_input_delay {*}$port -max 5000 [get_ports scan_in[24]]
  set_output_delay {*}$port -max 5000 [get_ports scan_out[24]]
  set_input_delay {*}$core -min $hold_control $pixel_control
  set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core -min $hold_in [concat $pixel_data $scan_data]
}
set_output_delay {*}$core -min 0 [concat [get_ports {pix_ready sts_*}] $core_test_out]
set_input_delay {*}$port -min 0 $port_in
set_output_delay {*}$port -min 0 $port_out

# scan_en and scan_mode change only between shift and capture, and sign-off
# holds them constant in each mode. The flow leaves them free, so that the
# shift paths through SI get hold repair, and bounds their own paths by one
# shift period of the tester (10 ns), which is the least time between a
# change of either and the next capture or shift edge. The bound takes over
# from the crossing's 1 ns where scan_mode reaches reg_ack through the core
# reset select, and it keeps the scan_en tree to every scan flop and clock
# gate from being built for 1 GHz. Flat timing reports the latest arrival of
# both at every scan flop and clock gate against it.
if {$mode eq "flow"} {
  set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
}

# asynchronous resets
# Both resets are asserted asynchronously and released through their own
# synchronisers, so only a bound to the registers is kept. In shift,
# scan_mode passes rst_n around its synchroniser, but the tester changes it
# only between loads, so it keeps the same bound there. Timed as an input of
# clk, it reached reg_ack and pix_ready through the bypass with a 5 ns budget
# on each side, which no layout meets.
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets -to [all_registers]
set_false_path -hold -from $resets -to [all_registers]
