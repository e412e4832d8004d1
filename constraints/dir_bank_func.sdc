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
set_input_delay {*}$core -max 500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]

# Table port
# The lookup address leaves the bank from a register of its own (u_issue.lookup_addr) through the
# pin buffer, and the engine compares it right behind its pin. Placed against this budget, the
# slowest table output (tbl_lookup_valid) arrives 138 ps after the clock edge and the address bits
# by 126 ps. The bank keeps 200 ps for that arrival, 30 ps of uncertainty and about 30 ps for the
# clock tree and routing, so its output delay is 800 ps and the engine gets the other 800 ps.
set table_outputs [get_ports tbl_lookup_*]
set other_outputs {}
foreach port [all_outputs] {
  if {![string match tbl_lookup_* [get_name $port]]} {
    lappend other_outputs $port
  }
}
set_output_delay {*}$core -max 500 $other_outputs
set_output_delay {*}$core -min 0 $other_outputs
set_output_delay {*}$core -max 800 $table_outputs
set_output_delay {*}$core -min 0 $table_outputs
