# Palisade-MND ink partition constraints (ps, fF)

# Sign-off names the mode. The flow reads this file without it and leaves
# scan_en free, so that the shift paths get hold repair at the core clock.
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

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test mode
if {$mode eq "func"} {
  # Functional capture: every flop takes D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift: every flop takes SI and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The flow's hold repair works on global route estimates, which read the
# wires of the input paths up to 28 ps slower than the routed parasitics, and
# from a reference register that came 12 ps earlier at FF once routed. The
# flow therefore takes the input budgets 20 ps earlier for hold than sign-off
# does.
set hold_in [expr {$mode eq "flow" ? -20 : 0}]

set stream_in [get_ports {pix_* nbr_alarm* scan_in*}]
set control_in [get_ports {cfg_* rst_n fwd_en}]
set test_in [get_ports scan_en]
set all_in [concat $stream_in $control_in $test_in]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 6000 [concat $stream_in $control_in]
  set_output_delay {*}$outside -max 4500 [all_outputs]
} else {
  set_input_delay {*}$outside -max 400 $stream_in
  set_input_delay {*}$outside -max 600 $control_in
  set_output_delay {*}$outside -max 620 [all_outputs]
}
set_input_delay {*}$outside -max 6000 $test_in
set_input_delay {*}$outside -min $hold_in $all_in
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en changes only between shift and capture, under the tester's 10 ns
# shift clock, so the flow gives its paths ten core cycles. Sign-off holds it
# constant in each mode.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from $test_in
  set_multicycle_path -hold 9 -from $test_in
}
