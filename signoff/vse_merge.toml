include = ["signoff/vse_merge.limits.toml", "signoff/vse_merge.common.toml"]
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
