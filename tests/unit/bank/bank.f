rtl/dir_pkg.sv
rtl/dir_secded_enc.sv
rtl/dir_secded_dec.sv
rtl/bank/dir_bank_request_queue.sv
rtl/bank/dir_bank_issue.sv
rtl/bank/dir_bank_storage.sv
rtl/bank/dir_bank_read.sv
rtl/bank/dir_bank_forward.sv
rtl/bank/dir_bank_window.sv
rtl/bank/dir_bank_correct.sv
rtl/bank/dir_bank_way_match.sv
rtl/bank/dir_bank_way_select.sv
rtl/bank/dir_bank_update.sv
rtl/bank/dir_bank_index_pool.sv
rtl/bank/dir_bank_defer_record.sv
rtl/bank/dir_bank_output_queue.sv
rtl/bank/dir_bank_write.sv
rtl/dir_sram_128x64.sv
rtl/fakeregfile_128x64.sv
rtl/dir_clock_gate.sv
rtl/dir_bank.sv
tests/unit/bank/ICGx1_ASAP7_75t_R.sv
