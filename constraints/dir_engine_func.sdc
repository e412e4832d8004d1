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
# Budgets from flat timing (specification, Partition port budgets), each counted from the mean clock
# arrival at the engine's registers. Every budget is an outside delay, so the engine keeps the rest.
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

# Table port
# The banks drive the lookup from a register right behind their pins, and the engine compares it
# right behind its own, so most of the period is the engine's.
port_budget {tbl_lookup_addr[*] tbl_lookup_valid[*]} 200 0
port_budget {tbl_alloc0_* tbl_alloc1_* tbl_retire_* tbl_match_* tbl_grant_*} 550 570

# Proxy commands, responses and credits in
port_budget {prx_cmd_*} 480 0
port_budget {prx_lf_in_* prx_rl_in_*} 430 0
port_budget {prx_lf_out_credit prx_rl_ack_credit prx_rl_req_credit prx_rp_credit[*]} 510 0

# Proxy messages out
# Each channel's valid reaches more of the top's merge logic than its message, so each has its own.
port_budget {prx_lf_out_socket[*] prx_lf_out_index[*] prx_lf_out_line[*]} 0 730
port_budget {prx_lf_out_valid} 0 670
port_budget {prx_rl_ack_node[*] prx_rl_ack_tag[*] prx_rl_ack_line[*]} 0 750
port_budget {prx_rl_ack_valid} 0 840
port_budget {prx_rl_req_evict prx_rl_req_socket[*] prx_rl_req_index[*] prx_rl_req_line[*] prx_rl_req_flag} 0 630
port_budget {prx_rl_req_valid} 0 820
port_budget {prx_rp_opcode[*] prx_rp_node[*] prx_rp_socket[*] prx_rp_tag[*] prx_rp_line[*] prx_rp_answer prx_rp_index[*]} 0 660
port_budget {prx_rp_valid} 0 690

# Status, errors and reset
port_budget {csr_* err_*} 510 540
port_budget {rst_n} 510 0

# Scan ports
# scan_en and scan_mode are 0 in this mode, so these keep the first estimate of half the period.
port_budget {scan_en scan_mode scan_in[*] scan_out[*]} 500 500
