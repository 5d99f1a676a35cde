source flow/common.tcl

set ::clock_tree_built 1
load_scenes 5_cts
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# The layers and adjustments of the route stage, so that the map shows the gcells that stage would see. The route is
# kept even with overflow, since the crowded gcells are what the map is for.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal3 0.0
set_global_routing_layer_adjustment Metal4-Metal5 0.0
file delete $reports/congestion_map.rpt
global_route -guide_file $reports/congestion_guides.txt -allow_congestion \
  -congestion_report_file $reports/congestion_map.rpt

# GCELL GRID
set grid [open $reports/congestion_grid.txt w]
set die [$block getDieArea]
puts $grid "dbu [$block getDbUnitsPerMicron]"
puts $grid "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set gcells [$block getGCellGrid]
puts $grid "gcell_x [$gcells getGridX]"
puts $grid "gcell_y [$gcells getGridY]"

# ROUTING LAYERS
# A layer's pitch is the step of its tracks across its own direction.
set tech [ord::get_db_tech]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set tracks [$block findTrackGrid $layer]
  set direction [$layer getDirection]
  if {$direction eq "HORIZONTAL"} {
    set pitch [lindex [$tracks getGridPatternY 0] 2]
  } else {
    set pitch [lindex [$tracks getGridPatternX 0] 2]
  }
  puts $grid "layer $name $direction $pitch"
}

# MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $grid "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $grid
