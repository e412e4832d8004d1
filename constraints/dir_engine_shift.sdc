# Engine partition, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# Shift holds scan_mode and scan_en high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Functional ports
# They keep their functional estimates, which lie far inside the shift period.
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend other_outputs $port
  }
}
set_input_delay {*}$core -max 500 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max 500 $other_outputs
set_output_delay {*}$core -min 0 $other_outputs
