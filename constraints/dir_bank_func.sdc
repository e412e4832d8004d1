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
# Budgets from flat timing (specification, Partition port budgets), each counted from the mean clock
# arrival at the bank's registers. Every budget is an outside delay, so the bank keeps the rest.
proc port_budget {patterns input output} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$::core -max $input $inputs
    set_input_delay {*}$::core -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$::core -max $output $outputs
    set_output_delay {*}$::core -min 0 $outputs
  }
}

# Crossbar requests and their credits
port_budget {req_lf_msg[*] req_lf_valid req_rl_msg[*] req_rl_valid req_rp_msg[*] req_rp_valid req_lf_credit req_rl_credit req_rp_credit} 510 660

# Responses and their credits
# The response message takes the period less the bank's longest share, since its longest shares
# at the top and in the bank come from different bits and add up to more than the period.
# The valid and sink leave from a register behind the pin, which keeps its clock-to-pin time of
# 126 ps at SS, so the flat run's miss on them falls to the top's merge logic, where it lies.
port_budget {rsp_lf_credit rsp_rl_credit rsp_prx_credit rsp_msg[*]} 520 550
port_budget {rsp_valid rsp_sink[*]} 0 840

# Table port
# The lookup goes straight to the engine's compare, which takes most of the period. It leaves
# from the issue register behind the pin, which keeps its clock-to-pin time as above.
port_budget {tbl_lookup_addr[*] tbl_lookup_valid} 0 840
port_budget {tbl_alloc0_* tbl_alloc1_* tbl_retire_* tbl_match_* tbl_grant_*} 560 570

# Status, errors and reset
port_budget {csr_* err_*} 530 560
port_budget {rst_n} 490 0

# Scan ports
# scan_en and scan_mode are 0 in this mode, so these keep the first estimate of half the period.
port_budget {scan_en scan_mode scan_in[*] scan_out[*]} 500 500
