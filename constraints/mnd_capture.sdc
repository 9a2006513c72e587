# Palisade-MND stuck-at capture, read after mnd_top.sdc in shift (ps)

# test mode
# scan_mode stays high from shift, so the core reset still comes from rst_n.
# With scan_en low every flop takes D and every clock gate follows its enable.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# clock crossings
# A capture pulses clk or reg_clk, never both, so no flop of one clock changes
# at a capture edge of the other and the crossings are not timed. They keep
# their 1 ns bound in func, which is tighter than any capture cycle.
unset_path_exceptions -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
# Reset patterns drive rst_n and reg_rst_n from the tester like any other
# input, so their bound and hold exception from shift are removed. rst_n also
# reaches the register port's core reset in test mode, so it is an input of
# both clocks.
set resets [get_ports {rst_n reg_rst_n}]
unset_path_exceptions -from $resets -to [all_registers]

# tester timing
# In each 10 ns tester cycle the inputs are applied at 0 ns, the outputs are
# strobed at 4 ns and the clock is pulsed at 5 ns, which leaves the pulse in
# the middle of the window that the inputs are held for. Counted from a pulse,
# the inputs change 5 ns later and the outputs are strobed 1 ns before the next
# pulse, so each delay serves for setup and hold alike. The pulse and the data
# are both timed at the pins, so these delays have no reference register.
set core_in [get_ports {pix_valid pix_rgb* pix_ref* pix_cov* pix_line_* pix_band_close
  rst_n scan_en scan_mode}]
set core_out [get_ports {pix_ready sts_*}]
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set port_in [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[24]}]
set port_out [get_ports {reg_ack reg_rdata* scan_out[24]}]

set_input_delay -clock clk 5000 $core_in
set_input_delay -clock reg_clk 5000 $port_in
set_input_delay -clock reg_clk 5000 -add_delay [get_ports rst_n]
set_output_delay -clock clk 1000 $core_out
set_output_delay -clock reg_clk 1000 $port_out
