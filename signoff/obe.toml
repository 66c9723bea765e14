include = ["signoff/obe.limits.toml", "signoff/obe.power.toml"]
design = "design.json"
patience = 4

# The flow's build folder, which -D flow=... can move.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# POWER
# The macros are counted at their own Liberty power at the workload; nothing is added to it.
# The feed points are the bumps' own, generated from the grid (signoff/obe.power.toml).
[power]
workload = "test=workload"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; functional mode holds scan_en low"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.acknowledge", "u_registers.u_port.request"]
reason = "request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_port.request_write", "u_registers.u_port.request_word", "u_registers.u_port.request_data"]
to = ["u_registers.u_core.held_write", "u_registers.u_core.held_word", "u_registers.u_core.held_data"]
reason = "the register domain loads the request fields at the edge that raises the request level and holds them until the next access starts, which waits for the core to drop its acknowledge; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core.read_data"]
to = ["u_registers.u_port.reg_rdata"]
reason = "the core holds read data from its load until the request falls; the register side loads it only on the synchronized acknowledge"

# PORT BITS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["res_data[15]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]", "res_data[105]", "res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]", "res_data[112]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "result word bits that the interface defines as zero in every beat"

[[allow]]
what = "unread_input"
names = ["op_data[61]", "op_data[62]", "op_data[63]", "reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "operation word bits 63 to 61 are reserved; registers are word-addressed, and CONTROL holds only bits 1 and 0"

# FUNCTIONAL BUDGETS OF THE SPECIFICATION'S OWN
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]
