include = ["signoff/vse.limits.toml", "signoff/vse.common.toml"]
design = "designs/vse.json"

# The stepping B ECO repairs the top's stepping A database (its closure ECO, build/vse_a),
# whose synthesized netlist stays the reference.
[files]
synth = "build/vse/1_synth.v"
odb = "build/vse_b/6_final.odb"
gds = "build/vse_b/6_final.gds"

# MODES
# STEPPING=B gives the SDC stepping B's hold uncertainty (10 ps) and data transition limit (100 ps).
[[mode]]
name = "func"
sdc = ["flow/constraints/vse.sdc"]
vars = { STEPPING = "B" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vse.sdc"]
vars = { STEPPING = "B" }

# HARDENED PARTITIONS
# Each partition's stepping B GDS and timing views (make views-b, flow/eco.mk). Their outlines
# and pins are frozen by their own ECOs, so the abstracts are stepping A's.
[[macro]]
name = "vse_lane"
lef = "build/vse_lane/views/vse_lane.lef"
gds = "build/vse_lane_b/6_final.gds"
lib = { slow = "build/vse_lane_b/views/vse_lane_SS.lib", typical = "build/vse_lane_b/views/vse_lane_TT.lib", fast = "build/vse_lane_b/views/vse_lane_FF.lib" }

[[macro]]
name = "vse_merge"
lef = "build/vse_merge/views/vse_merge.lef"
gds = "build/vse_merge_b/6_final.gds"
lib = { slow = "build/vse_merge_b/views/vse_merge_SS.lib", typical = "build/vse_merge_b/views/vse_merge_TT.lib", fast = "build/vse_merge_b/views/vse_merge_FF.lib" }

# FROZEN
[frozen]
start = "build/vse_a/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]
reason = "stepping B is an ECO on the top's stepping A database with RTL, outline, pins and clock tree frozen, and it may move 5% of the cells, so placement is not kept"
