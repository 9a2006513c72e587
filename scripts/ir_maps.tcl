# Static IR drop of one level at the instance powers given (openroad)

set out $::env(IR_OUT)

read_db $::env(IR_ODB)

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# supplies
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance powers, scaled already
# The database escapes the slashes and brackets of some names and not of
# others, so names are matched without their backslashes.
set powers [dict create]
set table [open $::env(IR_POWERS)]
foreach line [split [read $table] \n] {
  if {$line ne ""} {
    dict set powers {*}[split $line \t]
  }
}
close $table

set logic 0
set matched 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr logic
  set key [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $key]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $key]
    dict unset powers $key
    incr matched
  }
}
puts "IR instances $logic $matched [dict size $powers]"

# drop
foreach net {VDD VSS} {
  set sources {}
  if {$::env(IR_SOURCES) ne ""} {
    set sources [list -vsrc $::env(IR_SOURCES).$net]
  }
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv {*}$sources
  puts "IR solved $net"
}
