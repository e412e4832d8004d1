include = ["signoff/dir_slice.limits.toml", "signoff/dir_slice_sources.toml"]
design = "designs/dir_slice.json"

[files]
synth = "build/flow/dir_slice/1_synth.v"
odb = "build/flow/dir_slice/6_eco.odb"
gds = "build/flow/dir_slice/6_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "dir_bank"
lef = "build/flow/dir_bank/views/dir_bank.lef"
gds = "build/flow/dir_bank/6_eco.gds"
lib = { slow = "build/flow/dir_bank/views/dir_bank_slow.lib", fast = "build/flow/dir_bank/views/dir_bank_fast.lib", typical = "build/flow/dir_bank/views/dir_bank_typical.lib" }

[[macro]]
name = "dir_engine"
lef = "build/flow/dir_engine/views/dir_engine.lef"
gds = "build/flow/dir_engine/6_eco.gds"
lib = { slow = "build/flow/dir_engine/views/dir_engine_slow.lib", fast = "build/flow/dir_engine/views/dir_engine_fast.lib", typical = "build/flow/dir_engine/views/dir_engine_typical.lib" }

# Port budgets beyond the specification's: scan in both modes, and the functional ports in shift
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["lf_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["rl_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "reg_irq", "rst_n", "reg_rst_n", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets as plain inputs"
