source flow/common.tcl

# VIEWS
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# SCHEDULED SKEW
# The clocks are still ideal, so the advance that the clock tree will give the level's SRAMs is set as their latency.
if {[info exists macro_clock_advance]} {
  foreach macro [get_cells -hierarchical *u_macro] {
    if {[string match $advanced_macros [get_property [get_lib_cells -of_objects $macro] name]]} {
      set_clock_latency -$macro_clock_advance [get_pins [get_full_name $macro]/A_CLK]
    }
  }
}
estimate_parasitics -placement

# Failing endpoints grouped by start and end register, bit indices folded
proc report_groups {stage} {
  set groups [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set key "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    regsub -all {\[[0-9]+\]} $key {[*]} key
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] count worst
      dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $key [list 1 $slack]
    }
  }
  set worst [lindex [lsort -real [lmap path [find_timing_paths -path_delay max] {get_property $path slack}]] 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "PLACED %s: WNS %.3f ns, TNS %.2f ns, %d failing endpoints" $stage $worst $total [llength $paths]]
  set order [lsort -real -index 1 [lmap key [dict keys $groups] {list $key [lindex [dict get $groups $key] 1]}]]
  foreach item $order {
    lassign [dict get $groups [lindex $item 0]] count worst
    puts [format "GROUP %s %5d %7.3f ns  %s" $stage $count $worst [lindex $item 0]]
  }
}

# Before and after the setup repair that the flow runs once the tree is built
report_groups placed
repair_timing -setup
report_groups repaired
puts "ok   placed timing"
