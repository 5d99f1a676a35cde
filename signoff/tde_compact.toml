include = ["signoff/tde_compact.limits.toml", "signoff/tde.common.toml", "signoff/tde_compact.power.toml"]

# DESIGN
# Release 2.2 is the tree as it stands at 130 MHz.
design = "$design_file"

[vars]
design_file = "designs/tde.json"
func_sdc = "constraints/tde_func.sdc"

[files]
synth = "build/tde_compact/synth/tde.v"
def = "build/tde_compact/6_final.def"
gds = "build/tde_compact/6_final.gds"
