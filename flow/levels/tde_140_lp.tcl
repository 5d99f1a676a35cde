# Release 3.1: the low-power form of the 140 MHz grade keeps release 3.0's outline, pins, macro rows, placement
# density and clock tree settings.
source flow/levels/tde_140.tcl
