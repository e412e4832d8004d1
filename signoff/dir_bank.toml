include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"

[files]
synth = "build/flow/dir_bank/1_synth.v"
odb = "build/flow/dir_bank/6_eco.odb"
gds = "build/flow/dir_bank/6_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# Partition budgets from flat timing (specification, Partition port budgets)
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rsp_msg*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rsp_valid", "rsp_sink*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.84]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["tbl_lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.84]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["tbl_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["csr_*", "err_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.49]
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

# Spare response bits
[[allow]]
what = "constant_output"
names = ["rsp_msg[3]", "rsp_msg[4]", "rsp_msg[5]", "rsp_msg[6]", "rsp_msg[105]", "rsp_msg[106]", "rsp_msg[107]", "rsp_msg[108]", "rsp_msg[109]", "rsp_msg[110]", "rsp_msg[111]"]
reason = "the bank's commands and responses use aux[2:0] only, and the command's bits above the victim tag are spare (Directory slice interface, bank commands)"
