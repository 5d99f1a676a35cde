source flow/common.tcl

load_stage 3_grid
set block [ord::get_db_block]

# The enable stays free in the layout so that the shift paths get hold repair and scan_en gets a buffer tree.
unset_case_analysis [get_ports scan_en]

# SETTINGS
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5

# Each SRAM read net stays one short wire into its capture flop. A buffer on it would land outside the fence rows, far from both ends.
foreach macro [get_cells -hierarchical *u_macro] {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $macro]/A_DOUT*]]
}

# SRAM TIES
# Each constant SRAM input (byte mask, BIST port, A_DLY) gets a tie cell of its own, which is fixed in the fence rows with
# the capture flops. Left to repair, the ties land outside the fenced channels and their wires crowd the channel mouths.
proc tie_macro_pins {macro bank} {
  set block [ord::get_db_block]
  set ties {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set name "${bank}_tie[llength $ties]"
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set tie_net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    set pin [$iterm getBBox]
    lappend ties [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $tie]
  }
  # Repair would otherwise put ties of its own on these pins, outside the fence.
  set_dont_touch [lmap item $ties {get_cells [[lindex $item 1] getName]}]
  set_dont_touch [lmap item $ties {get_nets "[[lindex $item 1] getName]_net"}]
  return $ties
}

# CAPTURE FLOPS
# Each capture flop is fixed in the fence rows right under its SRAM read pin, nearest row first, so that the read wire is a few microns long.
foreach group [$block getGroups] {
  if {![string match capture_* [$group getName]]} continue
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set fence_left [$fence xMin]
  set fence_right [$fence xMax]
  set macro [find_macro "[string range [$group getName] 8 end]\\.u_macro$"]
  set down [expr {[$macro getOrient] eq "R0"}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] && [$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax]} {
      lappend rows [list [expr {$down ? -[$box yMin] : [$box yMin]}] $row]
    }
  }
  set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
  set free [lmap row $rows {[$row getBBox] xMin}]
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getGroup] eq $group} {
        set pin [$iterm getBBox]
        lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
      }
    }
  }
  set ties [tie_macro_pins $macro [string range [$group getName] 8 end]]
  set tie_reach [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach item [lsort -integer -index 0 [concat $flops $ties]] {
    lassign $item pin_x flop
    set width [[$flop getMaster] getWidth]
    set reach [expr {[string match sg13g2_tie* [[$flop getMaster] getName]] ? $tie_reach : $width}]
    set placed 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + round(double($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
      set x [expr {max($x, [lindex $free $index])}]
      if {$x - ($pin_x - $width / 2) > $reach || $x + $width > [$box xMax]} continue
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$box yMin]
      $flop setPlacementStatus FIRM
      lset free $index [expr {$x + $width}]
      set placed 1
      break
    }
    if {!$placed} {
      error "no room for [$flop getName] under its pin in [$group getName]"
    }
  }

  # The global placer fails on a fence whose members are all fixed, so the fence gives way to hard blockages over the room that the flops leave in its rows.
  set region [$group getRegion]
  foreach item $flops {
    $group removeInst [lindex $item 1]
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set taken {}
  foreach item [concat $flops $ties] {
    set box [[lindex $item 1] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach row $rows {
    set box [$row getBBox]
    set start [expr {max([$box xMin], $fence_left)}]
    set end [expr {min([$box xMax], $fence_right)}]
    set spans [expr {[dict exists $taken [$box yMin]] ? [lsort -integer -index 0 [dict get $taken [$box yMin]]] : {}}]
    foreach span [concat $spans [list [list $end $end]]] {
      lassign $span left right
      if {$left > $start} {
        odb::dbBlockage_create $block $start [$box yMin] $left [$box yMax]
      }
      set start [expr {max($start, $right)}]
    }
  }
}

# CHANNEL MOUTHS
# Where two SRAMs face each other, all of both banks' wires leave the channel at its open end and turn along the upper
# macro's far edge. The logic they feed is drawn to that corner, so the cell density beside it is held to half.
set mouth_width 80.0
set mouth_margin 20.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} continue
  lassign [macro_box $lower] left bottom right top
  foreach upper $macros {
    if {[$upper getOrient] ne "R0"} continue
    lassign [macro_box $upper] upper_left upper_bottom upper_right upper_top
    if {$upper_bottom < $top || $upper_bottom - $top > 100.0 || $upper_left >= $right || $left >= $upper_right} continue
    set mouth_left [expr {max($right, $upper_right) + $mouth_margin}]
    if {$mouth_left + $mouth_width < [microns [$core xMax]]} {
      create_blockage -max_density 50 -region [list $mouth_left [expr {$top - $mouth_margin}] \
        [expr {$mouth_left + $mouth_width}] [expr {$upper_top + $mouth_margin}]]
      puts [format "PLACE channel mouth at x %.0f, y %.0f to %.0f held to half density" $mouth_left $top $upper_bottom]
    }
  }
}

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -routability_driven -density $placement_density

# SCAN CHAINS
# Flops are ordered in a serpentine over vertical bands and cut into equal chains. Chain 11 starts with the ring_clk flops, then a lockup latch.
set band_width 100.0
set chains 12
set ring_flops {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
  dict set ring_flops [get_full_name [get_cells -of_objects $pin]] 1
}
set main_order {}
set ring_order {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrb* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int([microns $x] / $band_width)}]
  set key [expr {$band % 2 ? -$y : $y}]
  if {[dict exists $ring_flops [string map {\\ ""} [$inst getName]]]} {
    lappend ring_order [list $band $key $inst]
  } else {
    lappend main_order [list $band $key $inst]
  }
}
set ring_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ring_order]] {lindex $item 2}]
set main_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $main_order]] {lindex $item 2}]
set total [expr {[llength $ring_order] + [llength $main_order]}]
puts "SCAN $total flops, [llength $ring_order] on ring_clk"

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$name.net"]
    $bterm connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The ring flops shift on ring_clk, so a latch open while ring_clk is low holds their last bit for the clk flop that follows.
set last_ring [lindex $ring_order end]
lassign [$last_ring getLocation] x y
set lockup [add_cell sg13g2_dllrq_1 scan_lockup $x $y]
set tie [add_cell sg13g2_tiehi scan_lockup_tie $x $y]
set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
[$tie findITerm L_HI] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm D] connect [q_net $last_ring]
[$lockup findITerm GATE_N] connect [[$last_ring findITerm CLK] getNet]

set size [expr {($total + $chains - 1) / $chains}]
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains - 1} {
    lappend heads [concat $ring_order [list $lockup] [lrange $main_order [expr {$chain * $size}] end]]
  } else {
    lappend heads [lrange $main_order [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
  }
}

# An SRAM's capture flops hang on the macro's leaf, so their clock runs late against the mean. A chain that starts or
# ends on one makes it a port register of scan_in or scan_out, and the skew of the port registers then fails.
proc capture_flop {inst} {
  return [regexp {\.rdata\\?\[} [$inst getName]]
}

set chain 0
foreach members $heads {
  set first 0
  while {[capture_flop [lindex $members $first]]} {
    incr first
  }
  set members [concat [list [lindex $members $first]] [lreplace $members $first $first]]
  # No chain may end on the first stage of a synchronizer.
  set last [expr {[llength $members] - 1}]
  while {[regexp {\.stage1\M} [[lindex $members $last] getName]] || [capture_flop [lindex $members $last]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    if {$inst eq $lockup} {
      set previous [q_net $lockup]
      continue
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [q_net $inst]
  }
  # The RTL ties scan_out low, through a buffer or straight from a tie cell.
  set out [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    lassign [[lindex $members end] getLocation] x y
    set buffer [add_cell sg13g2_buf_2 "scan_out_buffer$chain" $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
  }
  puts "SCAN chain $chain: [llength $members] cells"
  incr chain
}

# SCAN INPUT BUFFERS
# The scan inputs drove nothing when the ports were buffered, so each gets its buffer now, beside its pin. Setup repair
# would take out the one in front of a ring flop, which leaves the port without a buffer.
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_net [port_net "scan_in\[$chain\]"]
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set buffer [add_cell sg13g2_buf_2 "scan_in_buffer$chain" [expr {[$box xMax] + 5000}] [$box yMin]]
  set buffered [odb::dbNet_create $block "scan_in_net$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set_dont_touch [get_cells "scan_in_buffer$chain"]
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# SPARE CELLS
# Clusters of spare gates for metal-only fixes stand on a 200 um grid over the logic band, and on a 100 um grid where
# most registers belong to the feedback filter (with the slicer) or the controller. A fine bin holds a cluster when
# cells cover a quarter of it, which keeps clusters out of macros and the channels between them.
set spare_pitch 200.0
set spare_bin [expr {$spare_pitch / 2}]
set spare_cells {
  inv   sg13g2_inv_2
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  ao21  sg13g2_a21o_1
  mux2  sg13g2_mux2_1
  buf   sg13g2_buf_2
  dff   sg13g2_dfrbp_1
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $spare_bin))}]
set bin_rows [expr {int(ceil([microns [$core dy]] / $spare_bin))}]
set covered [dict create]
set registers [dict create]
set preferred [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set bin "[expr {int(([microns $x] - $core_left) / $spare_bin)}],[expr {int(([microns $y] - $core_bottom) / $spare_bin)}]"
  dict incr covered $bin [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match *df* [$master getName]]} {
    dict incr registers $bin
    if {[regexp {^(u_fbf|u_ctrl)\.} [$inst getName]]} {
      dict incr preferred $bin
    }
  }
}
set bin_area [expr {pow($spare_bin * [$block getDbUnitsPerMicron], 2)}]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set clusters 0
set dense 0
for {set column 0} {$column < $columns} {incr column} {
  for {set bin_row 0} {$bin_row < $bin_rows} {incr bin_row} {
    set bin "$column,$bin_row"
    if {![dict exists $covered $bin] || [dict get $covered $bin] < 0.25 * $bin_area} continue
    set coarse [expr {$column % 2 == 0 && $bin_row % 2 == 0}]
    set favoured [expr {[dict exists $preferred $bin] && 2 * [dict get $preferred $bin] > [dict get $registers $bin]}]
    if {!$coarse && !$favoured} continue

    # One tie cell drives every input of the cluster, and the outputs stay open until a fix needs them.
    set name [format spare_%03d $clusters]
    set x [expr {[$core xMin] + round(($column + 0.5) * $spare_bin * [$block getDbUnitsPerMicron])}]
    set y [expr {[$core yMin] + round(($bin_row + 0.5) * $spare_bin * [$block getDbUnitsPerMicron])}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    if {![dict exists $rows_by_y $y]} continue
    set row [dict get $rows_by_y $y]
    set tie [odb::dbInst_create $block $low_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $low
    set members [list $tie]
    foreach {kind master} $spare_cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend members $inst
    }
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
    }

    # The flop stays free, since the tree builder stops on a register that may not be touched.
    set_dont_touch [get_nets ${name}_low]
    foreach inst $members {
      if {![string match *_dff [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    incr clusters
    if {!$coarse} {
      incr dense
    }
  }
}
puts "SPARE $clusters clusters of [expr {[llength $spare_cells] / 2}] cells and a tie, $dense of them on the dense grid"
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
foreach macro [get_cells -hierarchical *u_macro] {
  set path [lindex [find_timing_paths -from [get_pins [get_full_name $macro]/A_CLK] -path_delay max] 0]
  puts [format "READ %-28s %7.3f ns" [get_full_name $macro] [get_property $path slack]]
}
report_design_area

save_stage 4_place
