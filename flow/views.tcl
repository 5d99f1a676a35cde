source flow/common.tcl

# One corner a session, because with several corners loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(BUILD_DIR)/views
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_sdc $out/tde_model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The views take the parasitics as sign-off does. The kit's min, nom and max rules would give 2.3 to 2.9 times the
# flow's capacitance.
read_extraction $out/tde_$::env(VIEW_RC).spef $::env(VIEW_CAP_SCALE)

# TIMING MODEL
write_timing_model -library_name tde_$corner $out/tde_$corner.lib

# NETLIST, ABSTRACT AND CONSTRAINTS
# Each mode's constraints are written as sign-off reads them, with the tree built, so the port budgets count from the
# mean clock arrival at this corner.
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $out/tde.lef
  write_verilog $out/tde.v
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FUNC)
  write_sdc -mode func $out/tde_func.sdc
  read_sdc -mode shift $::env(SDC_SHIFT)
  write_sdc -mode shift $out/tde_shift.sdc
}
