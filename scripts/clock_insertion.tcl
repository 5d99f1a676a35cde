# VIEWS
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# TREE
# With no tree the port drives the registers, and the latency is only wire.
set root [[$block findBTerm clk] getNet]
set loads [llength [$root getITerms]]
if {$loads > 8} {
  puts "FAIL clk drives $loads pins straight from its port: the layout has no clock tree"
  exit 1
}

# PARASITICS
# A layout before routing gets global routes, because the flat wire estimate prices the trunk on Metal5 like a leaf
# wire on Metal2 and reads the tree about a nanosecond late.
set_thread_count $::env(THREADS)
if {[$root getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set source "extracted wires"
} else {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set source "global routes"
}

# LATENCY
# The limit is the chip's budget for the main clock, read as the latest arrival at any clk sink with the late derate.
set limit 3.0
sta::with_output_to_variable report report_clock_latency -clock clk -include_internal_latency
set latest 0.0
set earliest ""
set clock ""
foreach line [split $report "\n"] {
  regexp {^Clock (\S+)} $line -> clock
  if {$clock eq "clk" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
    set latest [expr {max($latest, $late)}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
  }
}
if {$earliest eq ""} {
  puts "FAIL no latency found for clk in the report"
  puts $report
  exit 1
}
puts $report
set line [format "clk insertion delay %.2f ns at the slow corner on %s (limit %.1f), earliest sink %.2f ns" \
  $latest $source $limit $earliest]
if {$latest > $limit} {
  puts "FAIL $line"
  exit 1
}
puts "ok   $line"
