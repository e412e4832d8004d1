`verilator_config
// Package constants used by other partitions
lint_off -rule UNUSEDPARAM -file "*rtl/dir_pkg.sv"
// Scan ports are connected by chain stitching after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir_bank.sv" -match "*scan_*"
// The read stage needs only the Hamming bits of the encoder
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/dir_bank_read.sv" -match "*expected_check*"
// The way compare reads only the tag and state fields of a set
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank/dir_bank_way_match.sv" -match "*'set'*"
