# FLOORPLAN
# Release 1.0: the core at 62% starting utilization, the replica banks at the east ends of the macro rows.
set utilization 0.62
set macro_rows {
  north {u_fb_bank0 u_fb_bank1 u_rep_bank0}
  south {u_fb_bank2 u_fb_bank3 u_rep_bank1}
}

# PLACEMENT
set placement_density 0.65

# CLOCK TREE
# Repair after the tree may use the SRAM pin channels.
set open_pin_channels 1
