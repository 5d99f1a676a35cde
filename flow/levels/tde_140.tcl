# Release 3.0: the 140 MHz speed grade keeps release 2.0's outline, macro rows, placement density and closed pin
# channels.
source flow/levels/tde_compact.tcl

# CLOCK TREE
# The 512x64 SRAMs are clocked ahead of their capture flops, since their read takes 6.74 ns of the 7.14 ns period at the
# slow corner. A tree net is tried where its arrival leaves 0.12 ns for the new buffer, and higher ones while the
# advance falls more than 0.05 ns short. Below 0.40 ns the read keeps too little, and above 0.65 ns the paths into the
# macro do.
set advanced_macros RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_clock_advance 0.5
set advance_buffer_delay 0.12
set advance_tolerance 0.05
set advance_window {0.40 0.65}
