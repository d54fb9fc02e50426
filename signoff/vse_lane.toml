include = "signoff/vse_lane.limits.toml"
design = "designs/vse_lane.json"

[files]
synth = "build/vse_lane/1_synth.v"
odb = "build/vse_lane/6_final.odb"
gds = "build/vse_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/vse_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vse_lane.sdc"]

# PORT BUDGETS
# Every port but clk and scan_en is registered at its pin and keeps 30% of the period inside.
# For hold the outside is credited with 25 ps at inputs and given 25 ps at outputs.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.025, 0.4685]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.025, 5.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.025, 0.6559]
output_ns = [-0.025, 0.6559]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.025, 7.0]
output_ns = [-0.025, 7.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chain after placement; scan_out is tied low in the RTL"

# COVERAGE
[[coverage.exclude]]
module = "vse_lane_ctrl"
text = ["default: begin"]
reason = "the state register holds only the five codes of its enumeration"

[[coverage.exclude]]
module = "vse_lane_ctrl"
text = ["if (end_pushed) begin"]
reason = "the end marker is always pushed in the first FINISH cycle: FINISH follows the last score by two cycles, so no entered line competes, and the MAC array pauses at two waiting candidates, so the candidate FIFO never holds four"
