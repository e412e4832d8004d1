include = "signoff/dir_engine.limits.toml"
design = "designs/dir_engine.json"

[files]
synth = "build/flow/dir_engine/1_synth.v"
odb = "build/flow/dir_engine/6_eco.odb"
gds = "build/flow/dir_engine/6_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_engine_shift.sdc"]

# Partition budgets from flat timing (specification, Partition port budgets)
[[timing.port]]
name = ["tbl_lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_lf_in_*", "prx_rl_in_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_*_credit"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_lf_out_socket*", "prx_lf_out_index*", "prx_lf_out_line*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.73]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_lf_out_valid"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_rl_ack_node*", "prx_rl_ack_tag*", "prx_rl_ack_line*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_rl_ack_valid"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.84]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_rl_req_evict", "prx_rl_req_socket*", "prx_rl_req_index*", "prx_rl_req_line*", "prx_rl_req_flag"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.63]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_rl_req_valid"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_rp_opcode*", "prx_rp_node*", "prx_rp_socket*", "prx_rp_tag*", "prx_rp_line*", "prx_rp_answer", "prx_rp_index*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["prx_rp_valid"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["csr_*", "err_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# Shift mode: the scan ports at 40% of the shift period, the rest at their functional estimates
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Spare bits of the engine's ports
[[allow]]
what = "constant_output"
names = ["tbl_grant_index[0]", "tbl_grant_index[1]", "tbl_grant_index[7]", "tbl_grant_index[12]",
         "tbl_match_index[0]", "tbl_match_index[1]", "tbl_match_index[7]", "tbl_match_index[12]"]
reason = "each bank owns the entries whose index has the bank's number in its low two bits, so the low bits of a bank's granted and matched indices that are 0 in its number stay 0 (specification, Table and proxy)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the engine has no clock gate, so the test input that opens the partitions' clock gates has no load here; the port stays so that every partition has the same test ports"
