# The low-power 140 MHz grade keeps the outline, pins, macro rows, placement density and clock tree
# settings of flow/levels/tde_140.tcl.
source flow/levels/tde_140.tcl

# TIMING ECO
# Sign-off's extraction reads the tie net of this spare flop open at the stacked vias over the flop's pins, where
# the router and the flow's own extraction join them. The ECO turns the flop in place and routes the net again.
set turned_spares {spare_023_dff}
