include = ["signoff/tde_compact.limits.toml", "signoff/tde.common.toml", "signoff/tde_compact.power.toml"]

# DESIGN
# Release 2.0 is the release 1.1 source, the frozen RTL and testbench with the patches of eco/eco1, laid out afresh.
design = "$design_file"

[vars]
design_file = "build/tde_eco1/src/designs/tde.json"
func_sdc = "constraints/tde_func.sdc"

[files]
synth = "build/tde_compact/synth/tde.v"
def = "build/tde_compact/6_final.def"
gds = "build/tde_compact/6_final.gds"
