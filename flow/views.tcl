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
# Sign-off extracts every RC corner with the flow's rules and scales the capacitance unit for min and max RC, and the
# views are made the same way. The kit's min, nom and max rules would give 2.3 to 2.9 times the flow's capacitance.
set spef $out/tde_$::env(VIEW_RC).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.raw
set raw [open $spef.raw]
set scaled [open $spef w]
set unit ""
while {[gets $raw line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set unit "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
    puts $scaled $unit
    break
  }
  puts $scaled $line
}
fcopy $raw $scaled
close $raw
close $scaled
file delete $spef.raw
if {$unit eq ""} {
  error "no *C_UNIT 1 PF line in the extracted parasitics"
}
read_spef $spef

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
