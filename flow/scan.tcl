source flow/common.tcl

read_timing_views
read_db $::env(BUILD_DIR)/1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop becomes its scan twin under the same name and in the same fence. Until the chains are stitched after global placement, SCD loops back from Q so that no input floats.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set name [$inst getName]
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  set output [[$twin findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "$name.q"]
    [$twin findITerm Q] connect $output
  }
  [$twin findITerm SCD] connect $output
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flops"

save_stage 2_scan
