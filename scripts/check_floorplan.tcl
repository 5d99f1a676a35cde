source scripts/verdicts.tcl
source $::env(LEVEL_SETTINGS)

# LAYOUT
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global unit
  expr {$value / $unit}
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.02} {
  fail [format "core aspect %.3f, wanted 1.6" $aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set plain_flops {}
set scan_flops 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
  # Spare cells stay out of the chains, with their inputs tied and their outputs open.
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } elseif {[string match sg13g2_dfrb* [$master getName]]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match sg13g2_sdfrb* [$master getName]]} {
    incr scan_flops
  }
}
# A level gives either its starting utilization or the largest die of its slot.
set utilization_pct [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[info exists die_area_max]} {
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set taller [expr {([um [$die dx]] + $row_height * 1.6) * ([um [$die dy]] + $row_height)}]
  if {$die_area > $die_area_max} {
    fail [format "die %.0f um2, over the slot of %.0f um2" $die_area $die_area_max]
  } elseif {$taller <= $die_area_max} {
    fail [format "die %.0f um2 leaves a row of the slot of %.0f um2 unused" $die_area $die_area_max]
  } else {
    pass [format "die %.0f um2 within the slot of %.0f um2, utilization %.1f%% (%s)" $die_area $die_area_max \
      $utilization_pct $::env(CHECK_STAGE)]
  }
} elseif {$::env(CHECK_STAGE) eq "start" && abs($utilization_pct - 100 * $utilization) > 2.0} {
  fail [format "utilization %.1f%% at the start of placement, wanted %.0f +- 2" $utilization_pct [expr {100 * $utilization}]]
} else {
  pass [format "utilization %.1f%% (%s)" $utilization_pct $::env(CHECK_STAGE)]
}

# MACROS
set orientations {
  u_fb_bank0 R0 u_fb_bank1 R0 u_rep_bank0 R0 u_fb_bank4 R0 u_est_bank1 R0 u_est_bank3 R0
  u_fb_bank2 MX u_fb_bank3 MX u_rep_bank1 MX u_est_bank0 MX u_est_bank2 MX
}
set box {}
foreach inst $macros {
  if {![regexp {(u_[a-z]+_bank[0-9])\.u_macro$} [$inst getName] -> bank]} {
    fail "macro [$inst getName] is not one of the plan's banks"
    continue
  }
  set bbox [$inst getBBox]
  dict set box $bank [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
  if {[$inst getOrient] ne [dict get $orientations $bank]} {
    fail "$bank is [$inst getOrient], wanted [dict get $orientations $bank]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$bank is [$inst getPlacementStatus], not fixed"
  }
}
if {[dict size $box] != 11} {
  fail "[dict size $box] of 11 SRAM banks found"
} else {
  pass "11 SRAM banks in their orientations"
}

set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
lassign [dict get $macro_rows north] west_bank gap_bank
foreach bank [dict get $macro_rows north] {
  if {abs([lindex [dict get $box $bank] 3] - $core_top) > 4} {
    fail "$bank is not against the north core edge"
  }
}
foreach bank [dict get $macro_rows south] {
  if {abs([lindex [dict get $box $bank] 1] - $core_bottom) > 4} {
    fail "$bank is not against the south core edge"
  }
}
foreach bank [list $west_bank [lindex [dict get $macro_rows south] 0] u_fb_bank4] {
  if {abs([lindex [dict get $box $bank] 0] - $core_left) > 1} {
    fail "$bank is not against the west core edge"
  }
}
set gap_left [lindex [dict get $box $west_bank] 2]
set gap_right [lindex [dict get $box $gap_bank] 0]
set gap [expr {$gap_right - $gap_left}]
if {$gap < 300.0} {
  fail [format "feedthrough gap %.1f um, wanted 300" $gap]
} else {
  pass [format "feedthrough gap %.1f um at x %.1f to %.1f" $gap $gap_left $gap_right]
}
set capture [expr {[lindex [dict get $box u_fb_bank4] 1] - [lindex [dict get $box u_fb_bank2] 3]}]
if {$capture < 80.0} {
  fail [format "u_fb_bank4 to u_fb_bank2 channel %.1f um, wanted 80" $capture]
} else {
  pass [format "u_fb_bank4 to u_fb_bank2 channel %.1f um" $capture]
}

# KEEP-OUTS
# Within 40 um of a pin edge stand only capture flops, the ties of the SRAM's own constant inputs and the buffers of
# repair, and no cell within the row halo of any side.
set channel 40.0
set halo 5.0
set captures {}
set ties {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      foreach load [[$iterm getNet] getITerms] {
        dict set captures [[$load getInst] getName] 1
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          dict set ties [[$driver getInst] getName] 1
        }
      }
    }
  }
}
set intruders 0
set captured 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
  set bbox [$inst getBBox]
  set left [um [$bbox xMin]]
  set bottom [um [$bbox yMin]]
  set right [um [$bbox xMax]]
  set top [um [$bbox yMax]]
  dict for {bank edges} $box {
    lassign $edges macro_left macro_bottom macro_right macro_top
    if {$right <= $macro_left - $halo || $left >= $macro_right + $halo} continue
    if {$top > $macro_bottom - $halo && $bottom < $macro_top + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the halo of $bank"
      }
      continue
    }
    if {$right <= $macro_left || $left >= $macro_right} continue
    if {[dict get $orientations $bank] eq "R0"} {
      set inside [expr {$top > $macro_bottom - $channel && $bottom < $macro_bottom}]
    } else {
      set inside [expr {$bottom < $macro_top + $channel && $top > $macro_top}]
    }
    if {!$inside} continue
    if {[dict exists $captures [$inst getName]] || [dict exists $ties [$inst getName]]} {
      incr captured
      break
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] stands in the pin channel of $bank"
      }
    }
  }
}
if {$intruders == 0} {
  pass "pin channels hold only capture flops and SRAM ties ($captured) and buffers, halos nothing"
} else {
  fail "$intruders cells in pin channels or halos"
}
if {$::env(CHECK_STAGE) eq "start"} {
  set fences 0
  foreach group [$block getGroups] {
    if {![string match capture_* [$group getName]]} continue
    incr fences
    if {[[$group getRegion] getRegionType] ne "EXCLUSIVE" || [llength [$group getInsts]] == 0} {
      fail "[$group getName] is not an exclusive fence with flops in it"
    }
  }
  if {$fences != 11} {
    fail "$fences capture fences, wanted 11"
  } else {
    pass "11 exclusive capture fences"
  }
} else {
  set far 0
  set reads 0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $macro} continue
        incr reads
        set flop [[$load getInst] getBBox]
        set dx [expr {([$flop xMin] + [$flop xMax] - [$pin xMin] - [$pin xMax]) / 2}]
        set dy [expr {([$flop yMin] + [$flop yMax] - [$pin yMin] - [$pin yMax]) / 2}]
        set distance [um [expr {abs($dx) + abs($dy)}]]
        if {$distance > 30.0 || [[$load getInst] getPlacementStatus] ne "FIRM"} {
          incr far
          if {$far <= 5} {
            fail [format "%s is %.1f um from its read pin" [[$load getInst] getName] $distance]
          }
        }
      }
    }
  }
  if {$far == 0} {
    pass "$reads capture flops fixed within 30 um of their read pins"
  }
}

# PINS
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    fail "$name has no pin"
    incr wrong
    continue
  }
  set shape [lindex [$bpin getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set layer [[$shape getTechLayer] getName]
  if {[lsearch {Metal1 Metal2 Metal3 Metal4 Metal5} $layer] < 0} {
    fail "$name is on $layer"
    incr wrong
  }
  if {[string match eq_out* $name]} {
    set side [expr {[$shape xMax] >= $die_right}]
    set where east
  } elseif {[string match ft_in* $name]} {
    set side [expr {[$shape yMax] >= $die_top && [um $x] > $gap_left && [um $x] < $gap_right}]
    set where "north, inside the gap"
  } elseif {[string match ft_out* $name]} {
    set side [expr {[$shape yMin] <= $die_bottom && [um $x] > $gap_left && [um $x] < $gap_right}]
    set where "south, inside the gap"
  } else {
    set side [expr {[$shape xMin] <= $die_left}]
    set where west
  }
  if {!$side} {
    fail "$name is not $where"
    incr wrong
  }
  if {$name in {clk ring_clk} && abs($y - ($die_bottom + $die_top) / 2) > 0.05 * ($die_top - $die_bottom)} {
    fail "$name is not at mid-height of the west edge"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# SCAN
if {[llength $plain_flops] > 0 || $scan_flops == 0} {
  fail "$scan_flops scan flops and [llength $plain_flops] plain flops besides $spares spare cells, such as [lrange $plain_flops 0 2]"
} else {
  pass "$scan_flops flops, all scan flops, and $spares spare cells set apart"
}
# Repair may have put buffers into a chain, so the next scan input is searched for behind buffers.
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* [$master getName]])} {
        return $iterm
      }
      if {$pin eq "A" && [string match sg13g2_buf_* [$master getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

if {$::env(CHECK_STAGE) eq "placed"} {
  set lengths {}
  for {set chain 0} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL" && $length <= $scan_flops} {
      set iterm [next_scan_input $net]
      if {$iterm eq ""} break
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        incr length
        set last [$inst getName]
      }
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    if {[regexp {\.stage1\M} $last]} {
      fail "chain $chain ends on a synchronizer's first stage ($last)"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  if {$shortest == 0 || $longest > 1.1 * $shortest || $total != $scan_flops} {
    fail "chains $lengths hold $total of $scan_flops flops"
  } else {
    pass "12 chains of $shortest to $longest flops hold every flop"
  }
}

# LAYERS
set place_script [open flow/place.tcl]
set text [read $place_script]
close $place_script
if {![regexp -line {^set_routing_layers -signal (Metal[1-5])-(Metal[1-5])$} $text -> lowest highest] || $highest ne "Metal5"} {
  fail "flow/place.tcl does not route signals within Metal1 to Metal5, up to Metal5"
} else {
  pass "signals routed on $lowest to $highest"
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
if {$top_metal2 > 0} {
  fail "$top_metal2 supply shapes on TopMetal2, which is left to the chip"
} else {
  pass "TopMetal2 empty"
}

finish "CHECK FLOORPLAN"
