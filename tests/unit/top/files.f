rtl/dir_pkg.sv
tests/unit/top/top_unit_pkg.sv
rtl/dir_clock_gate.sv
rtl/dir_sync2.sv
rtl/dir_reset_sync.sv
rtl/dir_secded_enc.sv
rtl/dir_secded_dec.sv
rtl/top/dir_pass_queue.sv
rtl/top/dir_arrival_queue.sv
rtl/top/dir_ingress_port.sv
rtl/top/dir_ingress_buffer.sv
rtl/top/dir_request_crossbar.sv
rtl/top/dir_replay_router.sv
rtl/top/dir_response_merge.sv
rtl/top/dir_lf_egress.sv
rtl/top/dir_rl_egress.sv
rtl/top/dir_reg_port.sv
rtl/top/dir_reg_core.sv
rtl/top/dir_event_counter.sv
rtl/top/dir_csr.sv
rtl/top/dir_reset_tree.sv
rtl/dir_slice.sv
tests/unit/top/fake_dir_bank.sv
tests/unit/top/fake_dir_engine.sv
tests/unit/top/top_unit_tb.sv
tests/unit/top/ICGx1_ASAP7_75t_R.sv
