source flow/common.tcl

set ::clock_tree_built 1
load_scenes 6_routed
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# PARASITICS
# Sign-off times the slow corner on the extracted capacitance times 1.12, which the route stage's repair does not
# see. Setup is repaired on wires scaled the same way, and hold is read again on the nominal ones.
set spef_max $::env(BUILD_DIR)/6_eco_max.spef
set spef_nom $::env(BUILD_DIR)/6_eco_nom.spef
read_extraction $spef_max 1.12
puts "ECO before repair, capacitance at 1.12"
report_checks -path_delay max -group_path_count 5 -format end
report_tns

# FILL
# The fill cells leave no room for a larger cell or a new buffer, so they go until the repair is placed.
set fills 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fills
  }
}
puts "ECO $fills fill cells taken out"

# SPARE FLOPS
# A spare flop named by the level turns in place, which keeps its footprint and moves its pins, and its tie net
# loses its wires so that the route below lays them again.
if {![info exists turned_spares]} {
  set turned_spares {}
}
foreach name $turned_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare flop $name"
  }
  lassign [$inst getLocation] x y
  $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R180" : "MX"}]
  $inst setLocation $x $y
  set net [[$inst findITerm D] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "ECO $name turned to [$inst getOrient], [$net getName] to be routed again"
}

# REPAIR
# Only paths under the margin change, so the repair touches a few nets of a routed block.
global_route -start_incremental
repair_timing -setup -setup_margin 0.05

# The repair can leave a path of weak gates that drive long wires, such as the partial table's decode. Each gate
# of drive 1 on a path that still misses, registers aside, takes drive 2 where its net carries over 30 fF.
set upsized 0
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match *df* $master] || ![regexp {^(sg13g2_[a-z0-9]+)_1$} $master -> base]} {
      continue
    }
    set stronger [get_lib_cells -quiet */${base}_2]
    if {[llength $stronger] == 0 || [get_property [get_nets -of_objects $pin] capacitance] <= 0.030} {
      continue
    }
    replace_cell $cell [lindex $stronger 0]
    incr upsized
  }
}
puts "ECO $upsized gates taken to drive 2"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
puts "ROUTE [detailed_route_num_drvs] router violations"
check_antennas -report_file $reports/antenna.rpt

# CHECK
read_extraction $spef_max 1.12
puts "ECO after repair, capacitance at 1.12"
report_checks -path_delay max -group_path_count 5 -format end
report_tns
read_extraction $spef_nom 1
puts "ECO after repair, nominal capacitance"
report_checks -path_delay min -group_path_count 5 -format end
file delete $spef_max $spef_nom

# FINAL STAGE
finish_layout
