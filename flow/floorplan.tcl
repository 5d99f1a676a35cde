source flow/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# CORE SIZE
set aspect 1.6
set row_height 3.78
set site_width 0.48
set margin_x 20.16                ;# 42 sites
# The SRAMs against the west core edge stop vertical wires on Metal2 to Metal4 along most of its height, so the die
# margin on that side is the only way north and south past them and is twice as wide.
set margin_west 40.32             ;# 84 sites
set margin_y 22.68                ;# 6 rows

# Flops are counted at the area of their scan twins, so that the core is at the target utilization once the scan swap is done.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists die_area_max]} {
  # The largest 1.6:1 core in whole rows and sites whose die stays inside the slot
  set rows [expr {int(sqrt($die_area_max / $aspect) / $row_height)}]
  while {1} {
    set sites [expr {int($rows * $row_height * $aspect / $site_width)}]
    set die_area [expr {($sites * $site_width + $margin_west + $margin_x) * ($rows * $row_height + 2 * $margin_y)}]
    if {$die_area <= $die_area_max} break
    incr rows -1
  }
} else {
  set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect)}]
}

# A macro row holds three 512x64 banks and the feedthrough gap, with at least a halo between neighbours.
set pin_channel 40.0
set capture_channel 80.0
set macro_halo 10.0
set feedthrough_gap 300.0
set wide [[find_macro {u_fb_bank0\.u_macro$}] getMaster]
set wide_width [microns [$wide getWidth]]
set wide_height [microns [$wide getHeight]]
set row_width [expr {3 * $wide_width + $feedthrough_gap + 3 * $macro_halo}]
if {[info exists die_area_max]} {
  if {$sites * $site_width < $row_width} {
    error "a die of $die_area_max um2 is too narrow for the macro rows"
  }
} else {
  if {$core_width < $row_width} {
    puts [format "FLOORPLAN core widened from %.1f to %.1f um for the macro rows" $core_width $row_width]
    set core_width $row_width
  }
  set sites [expr {int(ceil($core_width / $site_width))}]
  set rows [expr {int(ceil($sites * $site_width / $aspect / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space [list $margin_y $margin_y $margin_west $margin_x]
set x0 $margin_west
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc on_sites {x} {
  global site_width x0
  expr {$x0 + ceil(($x - $x0) / $site_width - 1e-6) * $site_width}
}
proc on_rows {y} {
  global row_height y0
  expr {$y0 + ceil(($y - $y0) / $row_height - 1e-6) * $row_height}
}
proc below_rows {y} {
  global row_height y0
  expr {$y0 + floor(($y - $y0) / $row_height + 1e-6) * $row_height}
}
proc put {pattern x y orientation} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

# The 512x64 rows run along the north and south core edges with their pins toward the logic band. Each row holds a
# bank west of the feedthrough gap and two east of it, in the order that the level gives. Spare width goes two thirds
# between the two east banks and one third east of the last.
set north_y [below_rows [expr {$y1 - $wide_height}]]
set gap_x0 [expr {$x0 + $wide_width}]
set gap_x1 [on_sites [expr {$gap_x0 + $feedthrough_gap}]]
set spare [expr {$x1 - $gap_x1 - 2 * $wide_width}]
set east_x [on_sites [expr {$gap_x1 + $wide_width + 2 * $spare / 3}]]
foreach {row banks} $macro_rows {
  set y [expr {$row eq "north" ? $north_y : $y0}]
  set orientation [expr {$row eq "north" ? "R0" : "MX"}]
  foreach bank $banks x [list $x0 $gap_x1 $east_x] {
    put "$bank\\.u_macro\$" $x $y $orientation
  }
}

# u_fb_bank4 faces u_fb_bank2 across a channel that opens only to the east, so it carries both banks' wires.
set bank4_y [on_rows [expr {$y0 + $wide_height + $capture_channel}]]
put {u_fb_bank4\.u_macro$} $x0 $bank4_y R0

# Estimate sets A and B are facing pairs, one above u_fb_bank4 and one under the north row, with the west edge free between them.
set narrow_height [microns [[[find_macro {u_est_bank0\.u_macro$}] getMaster] getHeight]]
set pair_a [on_rows [expr {$bank4_y + $wide_height + $macro_halo}]]
put {u_est_bank0\.u_macro$} $x0 $pair_a MX
put {u_est_bank1\.u_macro$} $x0 [on_rows [expr {$pair_a + $narrow_height + $pin_channel}]] R0
set pair_b_top [expr {$north_y - $pin_channel - $macro_halo}]
set bank3_y [below_rows [expr {$pair_b_top - $narrow_height}]]
put {u_est_bank3\.u_macro$} $x0 $bank3_y R0
put {u_est_bank2\.u_macro$} $x0 [below_rows [expr {$bank3_y - $pin_channel - $narrow_height}]] MX

# HALOS AND CHANNELS
set row_halo 5.0
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 30

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc pins_down {inst} {
  expr {[$inst getOrient] eq "R0"}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Each SRAM's capture flops are fenced into the four rows under its pin edge, so the read wire stays short. The fence is exclusive, the rest of the pin channel is kept free for the wires, and a pin-to-pin channel is split between its two macros.
set fence_depth [expr {4 * $row_height}]
foreach inst $macros {
  lassign [macro_box $inst] left bottom right top
  set down [pins_down $inst]
  set edge [expr {$down ? $bottom : $top}]
  set reach [expr {$down ? $edge - $y0 : $y1 - $edge}]
  set facing_pins 0
  foreach other $macros {
    lassign [macro_box $other] other_left other_bottom other_right other_top
    if {$other eq $inst || $other_right <= $left || $right <= $other_left} continue
    set distance [expr {$down ? $edge - $other_top : $other_bottom - $edge}]
    if {$distance > 0 && $distance < $reach} {
      set reach $distance
      set facing_pins [expr {[pins_down $other] != $down}]
    }
  }
  set depth [expr {min($pin_channel, $facing_pins ? $reach / 2 : $reach - $macro_halo)}]
  set inner [expr {$row_halo + $fence_depth}]
  if {$down} {
    set fence [list $left [expr {$edge - $inner}] $right [expr {$edge - $row_halo}]]
    set rest [list $left [expr {$edge - $depth}] $right [expr {$edge - $inner}]]
  } else {
    set fence [list $left [expr {$edge + $row_halo}] $right [expr {$edge + $inner}]]
    set rest [list $left [expr {$edge + $inner}] $right [expr {$edge + $depth}]]
  }
  regexp {(u_[a-z]+_bank[0-9])\.u_macro$} [$inst getName] -> bank
  set region [odb::dbRegion_create $block "capture_$bank"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $fence {to_dbu $value}]
  set group [odb::dbGroup_create $region "capture_$bank"]
  if {$depth > $inner} {
    create_blockage -region $rest
  }
  set flops 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set reader [$load getInst]
      if {[$reader findITerm CLK] ne "NULL" && [$reader getGroup] eq "NULL"} {
        $group addInst $reader
        incr flops
      }
    }
  }
  puts [format "FLOORPLAN %s: %d capture flops fenced in %.0f x %.1f um, channel %.1f um" \
    $bank $flops [expr {$right - $left}] $fence_depth $depth]
}

# The placer tends to fill narrow channels between macros with logic, and routing then overflows at their mouths. Channels under pin edges are handled above.
set soft_channel_max 100.0
foreach first $macros {
  lassign [macro_box $first] left1 bottom1 right1 top1
  foreach second $macros {
    if {$first eq $second} continue
    lassign [macro_box $second] left2 bottom2 right2 top2
    set gap_above [expr {$bottom2 - $top1}]
    set pin_side [expr {![pins_down $first] || [pins_down $second]}]
    if {!$pin_side && $gap_above > 0 && $gap_above <= $soft_channel_max && $left2 < $right1 && $left1 < $right2} {
      create_blockage -soft -region [list [expr {max($left1, $left2)}] $top1 [expr {min($right1, $right2)}] $bottom2]
    }
    set gap_right [expr {$left2 - $right1}]
    if {$gap_right > 0 && $gap_right <= $soft_channel_max && $bottom2 < $top1 && $bottom1 < $top2} {
      create_blockage -soft -region [list $right1 [expr {max($bottom1, $bottom2)}] $left2 [expr {min($top1, $top2)}]]
    }
  }
}

# PINS
set die_height [expr {$y1 + $margin_y}]
set middle [expr {$die_height / 2}]

# Both clocks enter at the middle of the west edge, where the clock trunk starts.
place_pin -pin_name clk -layer Metal3 -location [list 0 [expr {$middle - 4.2}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer Metal3 -location [list 0 [expr {$middle + 4.2}]] -force_to_die_boundary

# Bit i of the feedthrough enters and leaves at the same x inside the gap, so each wire runs straight down.
set pitch [expr {2 * 0.48}]
set first_x [expr {(floor(($gap_x0 + $gap_x1) / 2 / 0.48) * 0.48) - 150 * $pitch}]
for {set bit 0} {$bit < 300} {incr bit} {
  set x [expr {$first_x + $bit * $pitch}]
  place_pin -pin_name "ft_in\[$bit\]" -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "ft_out\[$bit\]" -layer Metal2 -location [list $x 0] -force_to_die_boundary
}

# A drop-in release takes the west and east pins of the release whose place it takes from a table.
if {[info exists pin_table]} {
  set table [open $pin_table]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  close $table
} else {
  # West pins stay between the estimate pairs, where no macro blocks the edge.
  set west_low [expr {[lindex [macro_box [find_macro {u_est_bank1\.u_macro$}]] 3] + $macro_halo}]
  set west_high [expr {[lindex [macro_box [find_macro {u_est_bank2\.u_macro$}]] 1] - $macro_halo}]
  set west_ports {}
  foreach pattern {rst_n ring_rst_n sym_in_* ring_sdi ring_shift ring_update ring_sdo scan_en scan_mode scan_in* scan_out*} {
    foreach port [get_ports $pattern] {
      lappend west_ports [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $west_ports -region "left:$west_low-$west_high"
  set east_ports {}
  foreach port [get_ports eq_out_*] {
    lappend east_ports [get_name $port]
  }
  set_io_pin_constraint -pin_names $east_ports -region "right:[expr {$middle - 150}]-[expr {$middle + 150}]"
  place_pins -hor_layers Metal3 -ver_layers Metal2
}

save_stage 1_floorplan
