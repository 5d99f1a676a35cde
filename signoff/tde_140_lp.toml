include = ["signoff/tde_140_lp.limits.toml", "signoff/tde.common.toml", "signoff/tde_compact.power.toml"]

# DESIGN
# Release 3.3 is the low-power 140 MHz grade: the tree with the change set of changes/lp, laid out in release 2.2's
# outline with its pins and feed points.
design = "$design_file"

[vars]
design_file = "build/tde_140_lp/src/designs/tde.json"
func_sdc = "constraints/tde_140_func.sdc"

[files]
synth = "build/tde_140_lp/synth/tde.v"
def = "build/tde_140_lp/6_final.def"
gds = "build/tde_140_lp/6_final.gds"

# POWER
# Measured as release 2.2 is: the workload at the grade's period, the default corner and release 2.2's feed points.
[power]
workload = "test=workload +period_ns=7.143"
