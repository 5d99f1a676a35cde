source flow/common.tcl

# One corner a session, because with several corners loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(BUILD_DIR)/views
file mkdir $out
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb

# The model is written without the ports' driving cell, which would otherwise be counted into every arc.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set copy [open $out/tde_model_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $out/tde_model_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(BUILD_DIR)/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name tde_$corner $out/tde_$corner.lib

# NETLIST, ABSTRACT AND CONSTRAINTS
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $out/tde.lef
  write_verilog $out/tde.v
  write_sdc -no_timestamp $out/tde.sdc
  file copy -force $::env(BUILD_DIR)/6_final.spef $out/tde.spef
  file copy -force $::env(BUILD_DIR)/6_final.gds $out/tde.gds
}
