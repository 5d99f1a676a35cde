include = ["signoff/tde_140.limits.toml", "signoff/tde.common.toml", "signoff/tde_compact.power.toml"]

# DESIGN
# Release 3.0 is the 140 MHz speed grade of the release 1.1 source, laid out in release 2.0's outline with its pins and
# feed points.
design = "$design_file"

[vars]
design_file = "build/tde_eco1/src/designs/tde.json"
func_sdc = "constraints/tde_140_func.sdc"

[files]
synth = "build/tde_140/synth/tde.v"
def = "build/tde_140/6_final.def"
gds = "build/tde_140/6_final.gds"

# POWER
# The workload runs at the grade's period. The testbench takes the first period it is given, ahead of the design's.
[power]
workload = "test=workload +period_ns=7.143"
