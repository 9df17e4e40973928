include = "signoff/dsfb_parity.limits.toml"
name = "dsfb_parity"
design = "build/parity/src/design.json"
patience = 3

# PARITY DERIVATIVE (RELEASE 1.6.1)
# Release 1.5.2's RTL with two parity bits on every tile-cache sample (the
# parity patch after the freeze, hold and fixes patches, synthesized anew with
# full scan and clock gating), its 16 tile-cache RAMs the 256x34, laid out at
# 900 MHz on release 1.4's die with release 1.4's ports and pins.

[vars]
synth = "build/parity/synth"
layout = "build/parity/flow"
release = "build/flow"

[files]
synth = "$synth/dsfb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# FROZEN AGAINST RELEASE 1.0
# A drop-in for release 1.4's slot in the chip: the same ports, pin shapes,
# pin order and outline, which releases 1.1 to 1.4 kept from release 1.0. The
# rest is a new layout of the new function.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "netlist, logic, placement and clock_tree are a new layout of release 1.4's function with the defect fixes and tile-cache parity, whose 16 RAMs are the wider 256x34"

# SEVEN-LAYER STACK
# The technology LEF and extraction rules are derived from the kit at build time
# without M8, M9 and their vias; the cells are the kit's. The 256x32 RAM's
# abstract is read only so that release 1.0's DEF, the frozen check's start,
# can be read.
[platform]
lef = ["build/tech/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"]

[[corner]]
name = "SS"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/tech/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/tech/rcx_patterns.rules"

# MACROS
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, each taken into its own domain by a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.request_level", "u_csr.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, each on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg.request_address", "u_reg.request_data", "u_reg.request_write"]
reason = "held by the register-port side while its request level is up; the core takes them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_hold"]
to = ["u_reg.reg_rdata"]
reason = "loaded by the core with the access and held until the next request; the register-port side takes it when the synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register keeps: CONTROL uses bits 0 to 2, ERROR bits 0 to 5 (bit 5 is CACHE_PARITY), and a write to a counter clears it whatever the data"
