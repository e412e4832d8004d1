# Constraints for the implementation flow: the functional mode with scan_en left free

source [file dirname [info script]]/dir_slice_func.sdc

# Scan enable
# The flow times the functional mode with the scan paths active too, so that they get their
# hold repair. scan_en itself changes only between shift and capture at the shift rate, so its
# own paths keep their hold check and drop the setup check at the core clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Resets
# In shift the tester drives both resets as plain inputs, and they reach the reset synchronizers'
# asynchronous pins straight from their ports in either mode. The flow gives those pins the shift
# mode's hold bound so that repair meets their removal check.
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core -min [input_min clk] [get_ports rst_n]
set_input_delay {*}$register -min [input_min reg_clk] [get_ports reg_rst_n]
