# Directory slice, scan shift mode

# Clocks
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Shift holds test_mode and scan_en high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Constant partition outputs
# The partitions tie these outputs low, so their timing views have no arcs for them. Each is held
# at 0 here so that the top's registers and partition inputs behind them count as constant.
set bank_constants {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  foreach bit {3 4 5 6 105 106 107 108 109 110 111} {
    lappend bank_constants [get_pins "$bank/rsp_msg\[$bit\]"]
  }
}
# No bank message uses aux bits 6:3, and command bits 111:105 are zero in the command format.
set_case_analysis 0 $bank_constants

# The engine interleaves its 40 entries over the banks (entry i belongs to bank i mod 4), so each
# bank's index field has its two low bits fixed, and the engine ties the bits that are fixed at 0:
# tbl_match_index and tbl_grant_index [0] and [1] (bank 0), [7] (bank 1) and [12] (bank 2). The
# bits fixed at 1 come from logic that is 0 after reset, and are timed. Index bit 5 and occupancy
# bit 5 are used with 40 entries (indices up to 39, occupancy up to 40), so they are timed too.
set index_constants {}
foreach bit {0 1 7 12} {
  lappend index_constants [get_pins "u_engine/tbl_match_index\[$bit\] u_engine/tbl_grant_index\[$bit\]"]
}
set_case_analysis 0 $index_constants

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
set_load 4 [all_outputs]

# Port budgets
# Each clock's budgets count from its named register; once the tree is built, each is moved by that register's
# offsets from the mean clock arrival and widened by a margin of 5 ps (references file).
source [file dirname [info script]]/dir_slice_references.tcl
set core [port_clock clk]
set register [port_clock reg_clk]

# Functional ports
# They keep their functional budgets, which lie far inside the shift period.
set lf_inputs [get_ports {lf_in_valid lf_in_msg[*] lf_out_credit}]
set lf_outputs [get_ports {lf_in_credit lf_out_valid lf_out_msg[*]}]
set_input_delay {*}$core -max [input_max clk 450] $lf_inputs
set_input_delay {*}$core -min [input_min clk] $lf_inputs
set_output_delay {*}$core -max [output_max clk 450] $lf_outputs
set_output_delay {*}$core -min [output_min clk] $lf_outputs

set rl_inputs [get_ports {rl_in_valid rl_in_msg[*] rl_out_credit}]
set rl_outputs [get_ports {rl_in_credit rl_out_valid rl_out_msg[*]}]
set_input_delay {*}$core -max [input_max clk 650] $rl_inputs
set_input_delay {*}$core -min [input_min clk] $rl_inputs
set_output_delay {*}$core -max [output_max clk 650] $rl_outputs
set_output_delay {*}$core -min [output_min clk] $rl_outputs

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$register -max [input_max reg_clk 4000] $reg_inputs
set_input_delay {*}$register -min [input_min reg_clk] $reg_inputs
set_output_delay {*}$register -max [output_max reg_clk 4000] $reg_outputs
set_output_delay {*}$register -min [output_min reg_clk] $reg_outputs

# Resets
# With test_mode high the resets bypass their synchronizers, so the tester drives them as plain inputs.
set_input_delay {*}$core -max [input_max clk 4000] [get_ports rst_n]
set_input_delay {*}$core -min [input_min clk] [get_ports rst_n]
set_input_delay {*}$register -max [input_max reg_clk 4000] [get_ports reg_rst_n]
set_input_delay {*}$register -min [input_min reg_clk] [get_ports reg_rst_n]

# Scan chains
# Chains 0 to 26 run on clk, and chain 27 is the register port's own, on reg_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [input_max clk 4000] $core_scan_inputs
set_input_delay {*}$core -min [input_min clk] $core_scan_inputs
set_output_delay {*}$core -max [output_max clk 4000] $core_scan_outputs
set_output_delay {*}$core -min [output_min clk] $core_scan_outputs
set_input_delay {*}$register -max [input_max reg_clk 4000] [get_ports {scan_in[27]}]
set_input_delay {*}$register -min [input_min reg_clk] [get_ports {scan_in[27]}]
set_output_delay {*}$register -max [output_max reg_clk 4000] [get_ports {scan_out[27]}]
set_output_delay {*}$register -min [output_min reg_clk] [get_ports {scan_out[27]}]

# Register-port crossing
# The functional paths between the clocks still cross through synchronizers in this mode,
# so they keep the functional bound of one core period, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
