include = ["signoff/vse_lane.limits.toml", "signoff/vse_lane.common.toml"]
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
