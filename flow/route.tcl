source flow/common.tcl

set ::clock_tree_built 1
load_scenes 5_cts
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The router writes its congestion report only where a gcell edge is over capacity. A route that leaves one stops
# here, since the detailed router would only hide the crowding.
proc check_overflow {report} {
  if {![file exists $report]} {
    puts "ROUTE global route without overflow"
    return
  }
  set file [open $report]
  set edges [regexp -all {violation type:} [read $file]]
  close $file
  error "global route leaves $edges gcell edges over capacity, see $report"
}

# GLOBAL ROUTE
# The global route keeps no capacity in reserve. The detailed router closes this block without one in under a minute,
# and with the usual reserves a few gcells cut by macro corners stay a track or two over them.
set_global_routing_layer_adjustment Metal2-Metal3 0.0
set_global_routing_layer_adjustment Metal4-Metal5 0.0
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt
check_overflow $reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The repairs add a thousand or more buffers, so the block is routed again from the start rather than patched.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# A hold buffer on an SRAM input can land behind the facing macro when the channel between them is full, and then drives
# a long wire into a pin whose slew limit is 0.6 ns. The margin has repair size such drivers for their wire.
repair_design -slew_margin 30
detailed_placement
global_route -congestion_report_file $reports/congestion_repaired.rpt
check_overflow $reports/congestion_repaired.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

# DETAILED ROUTE
# The router gets an hour and its usual 64 passes. A run that has not converged by then ends with its markers
# written out, and the sign-off routing check fails on them.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600 -verbose 1

# REPAIR ON EXTRACTED WIRES
# Timing on global routes reads a few tens of picoseconds better than on the extracted layout, which is all the hold
# margin into the SRAMs. One round on the extracted wires closes that gap.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_route.spef
read_spef $::env(BUILD_DIR)/6_route.spef
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1

# Behind closed pin channels a hold buffer on an SRAM input stands at the channel's mouth, up to 780 um from the pin,
# and its wire then breaks the SRAM's slew limit at maximum RC. Repair sizes such drivers for their wire.
if {!$open_pin_channels} {
  repair_design -slew_margin 30
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -droute_time_limit 3600 -verbose 1
puts "ROUTE [detailed_route_num_drvs] router violations"
check_antennas -report_file $reports/antenna.rpt

# FILL
# Closed pin channels keep their blockages to the end, and fill must close the gaps between the fenced cells, or their
# wells break the NWell spacing rule.
if {!$open_pin_channels} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
finish_layout
