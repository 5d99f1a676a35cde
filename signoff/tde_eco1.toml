include = ["signoff/tde.limits.toml", "signoff/tde.common.toml", "signoff/tde.power.toml"]
design = "$design_file"

# The patched copy of the RTL and testbench. The record of the patched testbench on the release 1.0 RTL runs with
# -D design_file=build/tde_eco1/tb_on_release/designs/tde.json.
[vars]
design_file = "build/tde_eco1/src/designs/tde.json"
func_sdc = "constraints/tde_func.sdc"

[files]
synth = "build/tde_eco1/synth/tde.v"
def = "build/tde_eco1/6_final.def"
gds = "build/tde_eco1/6_final.gds"

# METAL-ONLY CHANGE
# The ECO starts at the routed database of release 1.0, read from its DEF. Every cell, connection, pin and place of
# release 1.0 is kept but the inputs that the ECO rewires: the nine spare cells that it takes, the three count flops
# whose D pins move and the four loads of the old !sync_lost net. Its wires and vias stay on Metal1 to Metal5 and Via1
# to Via4, so TopMetal1, TopMetal2 and their vias are kept too.
[frozen]
start = "build/tde/6_final.def"
keep = ["netlist", "ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_010_inv", "spare_010_nor2", "spare_010_nand2", "spare_010_ao21", "spare_011_nand2", "spare_011_mux2",
  "spare_011_nor2", "spare_014_mux2", "spare_014_ao21", "u_ctrl.miss_count*", "_147066_", "_147068_", "_158181_",
  "_160195_"]
reason = "release 1.1 wires the lock-hold logic onto nine spare cells (the nearest free ones of each type) and moves the count flops' D pins and the four loads of !sync_lost onto their outputs"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 23 nets touched by the script and 20 more for the detailed router's repairs around them (doc/eco.rst)
[[goal]]
figure = "nets_rerouted"
max = 43
