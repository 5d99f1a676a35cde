source flow/common.tcl

read_timing_views
read_db $::env(BUILD_DIR)/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and the chip's TopMetal2 straps drop onto them. TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap lies midway between two rails, so the stacks from the rails up to TopMetal1 pass beside it. A strap
# centred on a rail collides with that rail's stack where it meets TopMetal1, and the grid builder then leaves the rails
# of the macro gaps unconnected.
set row_height 3.78
set metal5_width 2.0
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -spacing [expr {$row_height - $metal5_width}] \
  -pitch [expr {16 * $row_height}] -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM PINS
# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over the whole macro, and the core's Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
