# FLOORPLAN
# Release 2.0: the largest 1.6:1 core whose die fits a 5.0 mm2 slot, the replica banks beside the feedthrough gap, where
# their reads meet the frame buffer's at the canceller's subtraction.
set die_area_max 5000000.0
set macro_rows {
  north {u_fb_bank0 u_rep_bank0 u_fb_bank1}
  south {u_fb_bank2 u_rep_bank1 u_fb_bank3}
}

# PLACEMENT
# Cells cover about 69% of the room that macros, halos and pin channels leave, and routability-driven placement
# needs a few percent above that to spread crowded bins.
set placement_density 0.75

# CLOCK TREE
# The SRAM pin channels stay closed, so that repair leaves them to the capture flops, the SRAM ties and the wires.
set open_pin_channels 0

# PINS
# The west and east pins stand where release 2.0's pin placer put them, so that a new netlist keeps the place that
# the chip gave the block.
set pin_table flow/levels/tde_140_pins.txt
