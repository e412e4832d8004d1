# Directory bank partition, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
# scan_mode opens every clock gate and scan_en selects the scan inputs, so both stay low in this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the derate of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Partition ports
# A first estimate until flat timing gives the budgets: every port is registered on both sides,
# so the outside gets half the period.
# The lookup address leaves the bank from its B1 register, but the engine compares it behind its
# pin, so the engine gets 550 ps of the cycle and the bank keeps 450 ps to its pin.
set table_outputs [get_ports tbl_lookup_*]
set other_outputs {}
foreach port [all_outputs] {
  if {![string match tbl_lookup_* [get_name $port]]} {
    lappend other_outputs $port
  }
}
set_input_delay {*}$core -max 500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 500 $other_outputs
set_output_delay {*}$core -min 0 $other_outputs
set_output_delay {*}$core -max 550 $table_outputs
set_output_delay {*}$core -min 0 $table_outputs
