# Engine partition, functional mode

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

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Partition ports
# A first estimate until flat timing gives the budgets: every other port is registered on both
# sides, so the outside gets half the period.
set table_inputs [get_ports tbl_lookup_*]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match tbl_lookup_* [get_name $port]]} {
    lappend other_inputs $port
  }
}
set_input_delay {*}$core -max 500 $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max 500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Table port
# The bank drives the lookup address from a register of its own through its pin buffer and keeps
# 200 ps of the cycle for it (its output delay of 800 ps), and nothing else lies between the two
# partitions. The engine compares the address right behind its pin, so it gets the other 800 ps
# and its input delay is 1000 - 800 = 200 ps.
set_input_delay {*}$core -max 200 $table_inputs
set_input_delay {*}$core -min 0 $table_inputs
