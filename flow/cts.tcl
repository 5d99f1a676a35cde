source flow/common.tcl

load_scenes 4_place
set block [ord::get_db_block]
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The capture fences are kept free by hard blockages around the flops. A clock buffer takes a window out of the
# blockage nearest the wanted place, in the fence of its own macro.
proc place_in_fence {master name macro x} {
  set block [ord::get_db_block]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set box [$macro getBBox]
  set reach [to_dbu 25.0]
  if {[$macro getOrient] eq "R0"} {
    set band [list [expr {[$box yMin] - $reach}] [$box yMin]]
  } else {
    set band [list [$box yMax] [expr {[$box yMax] + $reach}]]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set best ""
  set best_cost 0
  foreach blockage [$block getBlockages] {
    set room [$blockage getBBox]
    if {[$blockage isSoft] || [$room yMin] < [lindex $band 0] || [$room yMax] > [lindex $band 1]} continue
    if {[$room xMin] < [$box xMin] || [$room xMax] > [$box xMax] || [$room dx] < $width} continue
    set left [expr {[$room xMin] + round(double([to_dbu $x] - $width / 2 - [$room xMin]) / $site) * $site}]
    set left [expr {min(max($left, [$room xMin]), [$room xMin] + ([$room dx] - $width) / $site * $site)}]
    set cost [expr {abs($left + $width / 2 - [to_dbu $x]) + 4 * abs([$room yMin] - [lindex $band [expr {[$macro getOrient] eq "R0"}]])}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $blockage $left]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no room for $name in the capture fence of [$macro getName]"
  }
  lassign $best blockage left
  set room [$blockage getBBox]
  lassign [list [$room xMin] [$room yMin] [$room xMax] [$room yMax]] room_left bottom room_right top
  odb::dbBlockage_destroy $blockage
  if {$left > $room_left} {
    odb::dbBlockage_create $block $room_left $bottom $left $top
  }
  if {$left + $width < $room_right} {
    odb::dbBlockage_create $block [expr {$left + $width}] $bottom $room_right $top
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $bottom && [$row_box xMin] <= $left && [$row_box xMax] >= $left + $width} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  return $inst
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_x {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_x $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# SRAM CLUSTERS
# Each SRAM clock pin and its capture flops hang on one leaf buffer, eight sinks to each last-stage buffer, so that the
# read path shares all of its clock but the last stage. A replica bank has 65 sinks, one more than a leaf can take at a
# fanout of 8, so its nine last-stage buffers are split over two leaves under one root buffer.
set clock_net [[$block findBTerm clk] getNet]
set cluster_cells {}
set cluster_nets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  regexp {(u_[a-z]+_bank[0-9])\.u_macro$} [$macro getName] -> bank
  set sinks {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $clock_net} {
        lappend sinks $clock_pin
      }
    }
  }
  lappend sinks [$macro findITerm A_CLK]
  set sinks [lsort -unique $sinks]
  set ordered [lmap item [lsort -real -index 0 [lmap sink $sinks {list [pin_x $sink] $sink}]] {lindex $item 1}]

  lassign [macro_box $macro] left bottom right top
  set groups {}
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    lappend groups [lrange $ordered $first [expr {$first + 7}]]
  }
  set leaves [expr {([llength $groups] + 7) / 8}]
  set per_leaf [expr {([llength $groups] + $leaves - 1) / $leaves}]
  set leaf_inputs {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lrange $groups [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    set leaf_net [odb::dbNet_create $block "${bank}_clock_leaf${leaf}_net"]
    set leaf_x [centre_x [concat {*}$members]]
    set leaf_cell [place_in_fence sg13g2_buf_8 "${bank}_clock_leaf$leaf" $macro $leaf_x]
    [$leaf_cell findITerm X] connect $leaf_net
    lappend leaf_inputs [$leaf_cell findITerm A]
    lappend cluster_cells $leaf_cell
    lappend cluster_nets $leaf_net
    set index 0
    foreach group $members {
      set last_net [odb::dbNet_create $block "${bank}_clock_last$leaf${index}_net"]
      set last_cell [place_in_fence sg13g2_buf_4 "${bank}_clock_last$leaf$index" $macro [centre_x $group]]
      [$last_cell findITerm A] connect $leaf_net
      [$last_cell findITerm X] connect $last_net
      foreach sink $group {
        $sink disconnect
        $sink connect $last_net
      }
      lappend cluster_cells $last_cell
      lappend cluster_nets $last_net
      incr index
    }
  }
  if {$leaves > 1} {
    set root_net [odb::dbNet_create $block "${bank}_clock_root_net"]
    set root_cell [place_in_fence sg13g2_buf_8 "${bank}_clock_root" $macro [expr {($left + $right) / 2}]]
    [$root_cell findITerm X] connect $root_net
    foreach input $leaf_inputs {
      $input connect $root_net
    }
    set leaf_inputs [list [$root_cell findITerm A]]
    lappend cluster_cells $root_cell
    lappend cluster_nets $root_net
  }
  foreach input $leaf_inputs {
    $input connect $clock_net
  }
  puts "CTS $bank: [expr {[llength $sinks] - 1}] capture flops and the macro on $leaves leaf buffers, [llength $groups] last-stage buffers"
}

# SRAM INPUT DRIVERS
# Where the pin channels stay closed, every SRAM input that logic drives gets a buffer of its own in the fence rows
# beside its pin. Hold and repair buffers then stand on the far side of that buffer, and no long wire ends on an SRAM
# pin, whose slew limit is 0.6 ns.
if {!$open_pin_channels} {
  set drivers 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    regexp {(u_[a-z]+_bank[0-9])\.u_macro$} [$macro getName] -> bank
    set buffered 0
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      set name "${bank}_input$buffered"
      set buffer [place_in_fence sg13g2_buf_2 $name $macro [pin_x $iterm]]
      set pin_net [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm X] connect $pin_net
      [$buffer findITerm A] connect $net
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets "${name}_net"]
      incr buffered
    }
    incr drivers $buffered
  }
  puts "CTS $drivers SRAM inputs driven from buffers in their fences"
}

# PIN CHANNELS
# The hard blockages kept logic out of the SRAM pin channels during global placement. Where the level opens them now,
# repair can put its buffers next to the SRAM pins rather than behind the facing macro, but later repairs move other
# cells into the channels too.
if {$open_pin_channels} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# TRUNK
# clk enters at the middle of the west edge. Large buffers take it along that row to the centre of the core, where the
# tree fans out, so no register is more than half the core's width and height away from the root of the tree. One 16x
# buffer drives the whole run on the double-width trunk wire, since every extra stage added 0.13 ns of insertion delay.
set trunk_step 1600.0
set core [$block getCoreArea]
set band_centre [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set stages [expr {int(ceil(($band_centre - [microns [$core xMin]]) / $trunk_step))}]
set trunk_net $clock_net
set trunk_nets {}
set trunk_cells {}
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {[microns [$core xMin]] + 5.0 + $stage * ($band_centre - [microns [$core xMin]] - 5.0) / $stages}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$trunk_net getName]] -location [list $x $trunk_y] \
    -buffer_name clk_trunk$stage -net_name clk_trunk_net$stage]
  set trunk_cell [$block findInst [get_full_name $buffer]]
  lappend trunk_cells $trunk_cell
  lappend trunk_nets $trunk_net
  set trunk_net [[$trunk_cell findITerm X] getNet]
}
puts "CTS trunk of [expr {$stages + 1}] buffers from the west edge to x [format %.0f $band_centre] um"
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
}

# The trunk is the longest run of the tree, so its wires get double width and spacing.
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE
# The trunk and the SRAM clusters are fixed, so the tree is built below the trunk and balances the clusters and every
# gated branch against the rest. A gate with a deep branch behind it then sits near the top of the tree.
set_dont_touch [lmap cell [concat $cluster_cells $trunk_cells] {get_cells [$cell getName]}]
set_dont_touch [lmap net $cluster_nets {get_nets [$net getName]}]
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3

# PORT BUDGETS AFTER THE TREE
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)

# SCHEDULED SKEW
# Where the level asks for it, a 512x64 SRAM's clock pin leaves its cluster for a buffer of its own in the fence, driven
# from a tree net higher up, so that the read starts macro_clock_advance ahead of the mean clock of its capture flops.
# The read takes nearly the whole 140 MHz period at the slow corner, and the paths into the macro have time to spare.
# The buffer is tried on each net that is early enough by its arrival, lowest first, and stays on the one whose advance
# comes nearest the target. An advance outside the level's window stops the stage.
proc capture_arrival {bank} {
  set arrivals {}
  foreach net [get_nets ${bank}_clock_last*_net] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

if {[info exists macro_clock_advance]} {
  estimate_parasitics -placement
  foreach macro [$block getInsts] {
    if {![string match $advanced_macros [[$macro getMaster] getName]]} continue
    regexp {(u_[a-z]+_bank[0-9])\.u_macro$} [$macro getName] -> bank
    set clock_pin [$macro findITerm A_CLK]
    set capture [capture_arrival $bank]

    # Tree nets above the macro of the clock's own polarity, lowest first, through buffers and inverters
    set net [$clock_pin getNet]
    set inverted 0
    set sources {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set master [[$driver getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} break
      if {[string match sg13g2_inv_* [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || $inverted} continue
      set arrival [get_property [get_pins [[$upper getInst] getName]/[[$upper getMTerm] getName]] arrival_max_rise]
      if {$arrival <= $capture - $macro_clock_advance - $advance_buffer_delay} {
        lappend sources $net
      }
    }
    if {[llength $sources] == 0} {
      error "no tree net early enough for the clock of $bank"
    }

    set buffer [place_in_fence sg13g2_buf_8 "${bank}_clock_advance" $macro [pin_x $clock_pin]]
    set advance_net [odb::dbNet_create $block "${bank}_clock_advance_net"]
    [$buffer findITerm X] connect $advance_net
    set cluster_net [$clock_pin getNet]
    unset_dont_touch [get_nets [$cluster_net getName]]
    $clock_pin disconnect
    $clock_pin connect $advance_net
    set_dont_touch [get_nets [$cluster_net getName]]
    set best ""
    foreach source $sources {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
      estimate_parasitics -placement
      set advance [expr {[capture_arrival $bank] - [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]}]
      if {$best eq "" || abs($advance - $macro_clock_advance) < abs([lindex $best 1] - $macro_clock_advance)} {
        set best [list $source $advance]
      }
      if {$advance >= $macro_clock_advance - $advance_tolerance} break
    }
    lassign $best source advance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$advance_net getName]]
    estimate_parasitics -placement
    set advance [expr {[capture_arrival $bank] - [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]}]
    puts [format "CTS %s clock from %s, %.3f ns ahead of its capture flops" $bank [$source getName] $advance]
    lassign $advance_window lowest highest
    if {$advance < $lowest || $advance > $highest} {
      error [format "the clock of %s is %.3f ns ahead of its capture flops, outside %.2f to %.2f ns" $bank $advance \
        $lowest $highest]
    }
  }
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock clk -scenes func_slow
report_clock_latency -clock ring_clk -scenes func_slow
report_scenes
report_design_area

save_stage 5_cts
