# Constraints for the implementation flow: the functional mode with scan_en left free

source [file dirname [info script]]/dir_slice_func.sdc

# Scan enable
# The flow times the functional mode with the scan paths active too, so that they get their
# hold repair. scan_en itself changes only between shift and capture at the shift rate, so its
# own paths keep their hold check and drop the setup check at the core clock.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
