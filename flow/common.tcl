# LEVEL
# The outline, macro rows and placement density of the level being built
source $::env(LEVEL_SETTINGS)

# VIEWS AND STAGES
proc read_views {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_timing_views
}

proc read_timing_views {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
  read_timing_views
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

# Stages from the clock tree on time both modes at both corners, as sign-off does.
proc load_scenes {name} {
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
  read_db $::env(BUILD_DIR)/$name.odb
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_def $::env(BUILD_DIR)/$name.def
}

# PARASITICS
# Sign-off extracts every RC corner with the flow's rules and scales the capacitance unit for min and max RC. The
# extraction is written to SPEF with its unit scaled by SCALE and read back.
proc read_extraction {spef scale} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.raw
  set raw [open $spef.raw]
  set scaled [open $spef w]
  set unit ""
  while {[gets $raw line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set unit "*C_UNIT $scale PF"
      puts $scaled $unit
      break
    }
    puts $scaled $line
  }
  fcopy $raw $scaled
  close $raw
  close $scaled
  file delete $spef.raw
  if {$unit eq ""} {
    error "no *C_UNIT 1 PF line in the extracted parasitics"
  }
  read_spef $spef
}

# NAMES
# A netlist written from the layout can't hold a net and an instance of the same name.
proc check_names {} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $instances [$net getName]]} {
      error "net [$net getName] has the name of an instance"
    }
  }
}

# FINAL STAGE
# The routed layout is filled, checked, saved as 6_final with its extraction, and reported.
proc finish_layout {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  check_names
  save_stage 6_final

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(BUILD_DIR)/6_final.spef
  read_spef $::env(BUILD_DIR)/6_final.spef
  report_clock_latency -clock clk -scenes func_slow
  report_scenes
  report_wire_length -summary
  report_design_area
}

# TIMING REPORTS
# Worst paths of each scene and the slack of every SRAM read, for the stages from the clock tree on.
proc report_scenes {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "SCENE $scene"
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach macro [get_cells -hierarchical *u_macro] {
    set path [lindex [find_timing_paths -from [get_pins [get_full_name $macro]/A_CLK] -path_delay max] 0]
    puts [format "READ %-28s %7.3f ns" [get_full_name $macro] [get_property $path slack]]
  }
}

# GEOMETRY
proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# SCAN TWINS
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
