include = ["signoff/tde.limits.toml", "signoff/tde.common.toml", "signoff/tde.power.toml"]
design = "designs/tde.json"

[vars]
func_sdc = "constraints/tde_func.sdc"

[files]
synth = "build/tde/synth/tde.v"
def = "build/tde/6_final.def"
gds = "build/tde/6_final.gds"
