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

# The partitions are timed by their views of the flow's constraints, which keep scan_en free, so that the shift
# mode times the scan paths through them too.
[[macro]]
name = "dir_bank"
lef = "build/flow/dir_bank/views/dir_bank.lef"
gds = "build/flow/dir_bank/6_eco.gds"
lib = { slow = "build/flow/dir_bank/views/dir_bank_flow_slow.lib", fast = "build/flow/dir_bank/views/dir_bank_flow_fast.lib", typical = "build/flow/dir_bank/views/dir_bank_flow_typical.lib" }

[[macro]]
name = "dir_engine"
lef = "build/flow/dir_engine/views/dir_engine.lef"
gds = "build/flow/dir_engine/6_eco.gds"
lib = { slow = "build/flow/dir_engine/views/dir_engine_flow_slow.lib", fast = "build/flow/dir_engine/views/dir_engine_flow_fast.lib", typical = "build/flow/dir_engine/views/dir_engine_flow_typical.lib" }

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

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_core.ack_level", "u_csr.irq_level"]
reason = "the request and acknowledge levels and the interrupt level each cross through a two-flop synchronizer (specification, Register port crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.local_rst_n"]
reason = "the register side sees the core's reset level through a two-flop synchronizer and withholds reg_ack while it is asserted"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_wdata", "u_reg_port.held_write"]
to = ["u_reg_core.access_address", "u_reg_core.access_wdata", "u_reg_core.access_write"]
reason = "address, data and direction are held from the request until the acknowledge, and the core copies them only once its synchronizer has seen the request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "the core's read data register holds its value until the next access, and the register side takes it only once its synchronizer has seen the acknowledge level"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "addresses are byte addresses of 32-bit registers with bits 1:0 ignored, and no register has a writable field in data bits 7:6 or 31:12 (Directory slice interface, Register port)"
