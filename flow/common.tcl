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
