include = ["signoff/vse.limits.toml", "signoff/vse.common.toml"]
design = "designs/vse.json"

[files]
# The top's stepping A database is that of its closure ECO on the routed top (flow/eco.mk).
synth = "build/vse/1_synth.v"
odb = "build/vse_a/6_final.odb"
gds = "build/vse_a/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/vse.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vse.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "vse_lane"
lef = "build/vse_lane/views/vse_lane.lef"
gds = "build/vse_lane/6_final.gds"
lib = { slow = "build/vse_lane/views/vse_lane_SS.lib", typical = "build/vse_lane/views/vse_lane_TT.lib", fast = "build/vse_lane/views/vse_lane_FF.lib" }

[[macro]]
name = "vse_merge"
lef = "build/vse_merge/views/vse_merge.lef"
gds = "build/vse_merge/6_final.gds"
lib = { slow = "build/vse_merge/views/vse_merge_SS.lib", typical = "build/vse_merge/views/vse_merge_TT.lib", fast = "build/vse_merge/views/vse_merge_FF.lib" }
