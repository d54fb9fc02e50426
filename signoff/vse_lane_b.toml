include = ["signoff/vse_lane.limits.toml", "signoff/vse_lane.common.toml"]
design = "designs/vse_lane.json"

# The stepping B ECO repairs the routed stepping A database, whose synthesized netlist stays the reference.
[files]
synth = "build/vse_lane/1_synth.v"
odb = "build/vse_lane_b/6_final.odb"
gds = "build/vse_lane_b/6_final.gds"

# MODES
# STEPPING=B gives the SDC stepping B's hold uncertainty (10 ps) and data transition limit (100 ps).
# The locked limits' clock entries and max_slew_ns bind first and cannot be tightened here, so
# electrical and slack judge against these SDC figures.
[[mode]]
name = "func"
sdc = ["flow/constraints/vse_lane.sdc"]
vars = { STEPPING = "B" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vse_lane.sdc"]
vars = { STEPPING = "B" }

# FROZEN
[frozen]
start = "build/vse_lane/6_final.odb"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]
reason = "stepping B is an ECO on the routed stepping A database with RTL, outline, pins and clock tree frozen, and it may move 5% of the cells, so placement is not kept"
