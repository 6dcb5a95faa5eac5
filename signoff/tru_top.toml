include = "signoff/tru_top.limits.toml"
design = "designs/tru_top.json"

[files]
synth = "build/flow/tru_top/results/asap7/tru_top/base/1_2_yosys.v"
odb = "build/flow/tru_top/results/asap7/tru_top/base/6_final.odb"
gds = "build/flow/tru_top/results/asap7/tru_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tru_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tru_top_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The partition's views are written from its routed database, one corner a
# session (make channel-abstract).
[[macro]]
name = "tru_channel"
lef = "build/flow/tru_channel/results/asap7/tru_channel/base/tru_channel.lef"
gds = "build/flow/tru_channel/results/asap7/tru_channel/base/6_final.gds"
lib = { slow = "build/flow/tru_channel/results/asap7/tru_channel/base/tru_channel_slow.lib", typical = "build/flow/tru_channel/results/asap7/tru_channel/base/tru_channel_typical.lib", fast = "build/flow/tru_channel/results/asap7/tru_channel/base/tru_channel_fast.lib" }

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_toggle", "u_regport.answer_toggle"]
reason = "the register port's request and answer toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata", "u_regport.answer_data"]
reason = "access fields and read data, held while their toggle crosses and taken after its synchronizer"

# resets and test ports
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["scan"]
reason = "in test mode the reset synchronizers are bypassed, and the tester holds the resets through shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage synchronizer in the core and cfg domains"

[[crossing]]
scheme = "other"
from = ["ch0_rst_n", "ch1_rst_n", "ch2_rst_n", "ch3_rst_n"]
reason = "channel resets go straight to their partition, which releases them through its own synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, held by case analysis in every mode"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs, which only shift in the scan mode and are timed there"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after synthesis and stitches the top's chains after placement"

# Feed points of the chip's bump array, taken as one bump a rail every 40 um
# in both directions on M9 with the VSS bumps 20 um from the VDD bumps, each
# on an M9 strap of its own net.
[power]
sources.VDD = [
  ["M9", 10.0, 10.0], ["M9", 50.0, 10.0], ["M9", 90.0, 10.0], ["M9", 130.0, 10.0], ["M9", 170.0, 10.0], ["M9", 210.0, 10.0], ["M9", 250.0, 10.0],
  ["M9", 290.0, 10.0], ["M9", 330.0, 10.0], ["M9", 370.0, 10.0], ["M9", 410.0, 10.0], ["M9", 450.0, 10.0], ["M9", 490.0, 10.0], ["M9", 530.0, 10.0],
  ["M9", 10.0, 50.0], ["M9", 50.0, 50.0], ["M9", 90.0, 50.0], ["M9", 130.0, 50.0], ["M9", 170.0, 50.0], ["M9", 210.0, 50.0], ["M9", 250.0, 50.0],
  ["M9", 290.0, 50.0], ["M9", 330.0, 50.0], ["M9", 370.0, 50.0], ["M9", 410.0, 50.0], ["M9", 450.0, 50.0], ["M9", 490.0, 50.0], ["M9", 530.0, 50.0],
  ["M9", 10.0, 90.0], ["M9", 50.0, 90.0], ["M9", 90.0, 90.0], ["M9", 130.0, 90.0], ["M9", 170.0, 90.0], ["M9", 210.0, 90.0], ["M9", 250.0, 90.0],
  ["M9", 290.0, 90.0], ["M9", 330.0, 90.0], ["M9", 370.0, 90.0], ["M9", 410.0, 90.0], ["M9", 450.0, 90.0], ["M9", 490.0, 90.0], ["M9", 530.0, 90.0],
]
sources.VSS = [
  ["M9", 30.0, 30.0], ["M9", 70.0, 30.0], ["M9", 110.0, 30.0], ["M9", 150.0, 30.0], ["M9", 190.0, 30.0], ["M9", 230.0, 30.0], ["M9", 270.0, 30.0],
  ["M9", 310.0, 30.0], ["M9", 350.0, 30.0], ["M9", 390.0, 30.0], ["M9", 430.0, 30.0], ["M9", 470.0, 30.0], ["M9", 510.0, 30.0], ["M9", 550.0, 30.0],
  ["M9", 30.0, 70.0], ["M9", 70.0, 70.0], ["M9", 110.0, 70.0], ["M9", 150.0, 70.0], ["M9", 190.0, 70.0], ["M9", 230.0, 70.0], ["M9", 270.0, 70.0],
  ["M9", 310.0, 70.0], ["M9", 350.0, 70.0], ["M9", 390.0, 70.0], ["M9", 430.0, 70.0], ["M9", 470.0, 70.0], ["M9", 510.0, 70.0], ["M9", 550.0, 70.0],
]
