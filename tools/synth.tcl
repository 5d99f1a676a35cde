set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SYNTH_LEF)] && $::env(SYNTH_LEF) ne ""} {
  read_lef -tech $::env(SYNTH_LEF)
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# Registers keep their RTL names and constant or equal ones stay, so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The kit's clock gate cell (u_cell in every tde_clock_gate) stays even where an enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_cell]

# BUILD
synthesize -stages $out/stages

# RESULTS
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
write_netlist $out/$::env(SYNTH_TOP).v

# SUMMARY
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set logic 0
set buffers 0
set ties 0
set macro_area 0.0
set cell_area 0.0
set report [open $out/cells.rpt]
foreach line [split [read $report] "\n"] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]} continue
  lassign $line count area name
  if {$name eq "cells"} continue
  if {[matches $name $::env(SYNTH_MACROS)]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[matches $name $::env(SYNTH_BUFFERS)]} {
    incr buffers $count
    set cell_area [expr {$cell_area + $area}]
  } elseif {[matches $name $::env(SYNTH_TIES)]} {
    incr ties $count
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr logic $count
    set cell_area [expr {$cell_area + $area}]
  }
}
close $report
set lines [list "logic_cells $logic" "buffers $buffers" "ties $ties" \
  [format "stdcell_area_um2 %.0f" $cell_area] [format "macro_area_um2 %.0f" $macro_area]]
set summary [open $out/summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
