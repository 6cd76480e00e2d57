include = ["signoff/saone_vpu.limits.toml", "signoff/saone_vpu.power.toml"]
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
stage = "7_final"

# The layout is made from the RTL itself with the release's settings.
[files]
synth = "$flow/1_synth.v"
def = "$flow/$stage.def"
gds = "$flow/$stage.gds"

# A new layout of release 1.1.1's block: the ports, pin shapes, their order and the outline stay as released, so the
# block drops into the chip in place of the earlier one.
[frozen]
start = "build/1.1.1/8_patch.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new layout of the released block with the mended adder; its interface stays that of release 1.1.1"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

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
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Scan ports have no functional use; in func they get the memory port's budget so nothing is unconstrained.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Bits that the interface specification ignores: the core's opcode field and
# the store size word outside its two fields.
[[allow]]
what = "unread_input"
names = [
  "cmd_inst[0]", "cmd_inst[1]", "cmd_inst[2]", "cmd_inst[3]", "cmd_inst[4]", "cmd_inst[5]", "cmd_inst[6]", "cmd_rs2[9]",
  "cmd_rs2[10]", "cmd_rs2[11]", "cmd_rs2[12]", "cmd_rs2[13]", "cmd_rs2[14]", "cmd_rs2[15]", "cmd_rs2[21]", "cmd_rs2[22]",
  "cmd_rs2[23]", "cmd_rs2[24]", "cmd_rs2[25]", "cmd_rs2[26]", "cmd_rs2[27]", "cmd_rs2[28]", "cmd_rs2[29]", "cmd_rs2[30]",
  "cmd_rs2[31]", "cmd_rs2[32]", "cmd_rs2[33]", "cmd_rs2[34]", "cmd_rs2[35]", "cmd_rs2[36]", "cmd_rs2[37]", "cmd_rs2[38]",
  "cmd_rs2[39]", "cmd_rs2[40]", "cmd_rs2[41]", "cmd_rs2[42]", "cmd_rs2[43]", "cmd_rs2[44]", "cmd_rs2[45]", "cmd_rs2[46]",
  "cmd_rs2[47]", "cmd_rs2[48]", "cmd_rs2[49]", "cmd_rs2[50]", "cmd_rs2[51]", "cmd_rs2[52]", "cmd_rs2[53]", "cmd_rs2[54]",
  "cmd_rs2[55]", "cmd_rs2[56]", "cmd_rs2[57]", "cmd_rs2[58]", "cmd_rs2[59]", "cmd_rs2[60]", "cmd_rs2[61]", "cmd_rs2[62]",
  "cmd_rs2[63]",
]
reason = "the interface specification defines these command bits as ignored"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, synchronized by two flops in clk and, for the chain's refusal, in cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "configuration reset pin, synchronized by two flops in cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cross_req", "u_config.cross_ack", "u_config.core_blocked", "u_config.u_blocked_sync.stage2"]
reason = "request, acknowledge and core-blocked flags of the configuration handshake, each through vpu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.cross_write", "u_config.cross_select", "u_config.cross_wdata"]
reason = "held stable while the request is high and used by clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_rdata"]
reason = "loaded before the acknowledge rises and held until the request falls, sampled after the synchronized acknowledge"

# Outline frozen at RTL freeze: 157.950 x 105.300 um core.
[[goal]]
figure = "core_area_um2"
max = 16632.2
