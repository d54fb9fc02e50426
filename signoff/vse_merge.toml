include = "signoff/vse_merge.limits.toml"
design = "designs/vse_merge.json"

[files]
synth = "build/vse_merge/1_synth.v"
odb = "build/vse_merge/6_final.odb"
gds = "build/vse_merge/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/vse_merge.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vse_merge.sdc"]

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

# MACROS OF THE BENCH
# The lanes around the partition in the top's bench hold these.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chain after placement; scan_out is tied low in the RTL"

# COVERAGE
[[coverage.exclude]]
module = "vse_sorted_list"
text = ["if (entry_valid[0]) begin"]
reason = "the drain pops the global list only when it is not empty"
