proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {POWER_DB POWER_ACTIVITY POWER_OUT POWER_LIB_FILES SDC_FUNC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_DB) $::env(POWER_ACTIVITY) $::env(POWER_LIB_FILES) $::env(SDC_FUNC)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set out $::env(POWER_OUT)
set stage [file rootname [file tail $::env(POWER_DB)]]

# VIEWS
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCKS
# Until the tree is built the clock port drives the registers itself, and the clocks stay ideal.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
if {[llength [$root getITerms]] > 8} {
  puts "CLOCKS ideal: clk drives [llength [$root getITerms]] pins from its port"
} else {
  set_propagated_clock [all_clocks]
  puts "CLOCKS propagated through the tree"
}
estimate_parasitics -placement

# ACTIVITY
# The workload runs on the RTL, and its activity is set on the outputs of every register, clock gate and SRAM and on
# the input ports. The timer carries it through the logic and the clock tree. A register is found under its RTL name,
# which synthesis keeps ahead of a suffix of its own ($_DFF_P_).
set activity [dict create]
set handle [open $::env(POWER_ACTIVITY)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $handle

proc annotate {pin key} {
  if {![dict exists $::activity $key]} {
    return 0
  }
  lassign [dict get $::activity $key] density duty
  set_power_activity -pins $pin -density $density -duty $duty
  return 1
}

set counts [dict create registers 0 registers_set 0 gates 0 gates_set 0 macro_pins 0 macro_pins_set 0 ports 0 ports_set 0]
set missed {}
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_*lgcp_* $master]} {
    dict incr counts gates
    set pin [get_pins -of_objects $cell -filter "direction==output"]
    if {[annotate $pin $name.GCLK]} {
      dict incr counts gates_set
    } else {
      lappend missed $name
    }
  } elseif {[string match RM_IHPSG13_* $master]} {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      dict incr counts macro_pins
      if {[annotate $pin $name.[get_property $pin lib_pin_name]]} {
        dict incr counts macro_pins_set
      }
    }
  } elseif {[regexp {^(.*)\$_[A-Z0-9_]+$} $name -> key]} {
    dict incr counts registers
    set pin [get_pins -of_objects $cell -filter "direction==output"]
    if {[annotate $pin $key]} {
      dict incr counts registers_set
    } else {
      lappend missed $name
    }
  }
}
foreach port [all_inputs -no_clocks] {
  dict incr counts ports
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    dict incr counts ports_set
  }
}

set handle [open $out/unannotated.txt w]
puts $handle [join $missed \n]
close $handle

set annotation [format "ANNOTATED %d of %d registers, %d of %d clock gates, %d of %d SRAM outputs, %d of %d inputs" \
  [dict get $counts registers_set] [dict get $counts registers] [dict get $counts gates_set] [dict get $counts gates] \
  [dict get $counts macro_pins_set] [dict get $counts macro_pins] [dict get $counts ports_set] [dict get $counts ports]]
puts $annotation
foreach total {registers gates macro_pins ports} {
  if {[dict get $counts $total] == 0} {
    fail "$stage has no $total"
  }
}
set share [expr {double([dict get $counts registers_set]) / [dict get $counts registers]}]
if {$share < $::env(POWER_MIN_ANNOTATED) || [dict get $counts gates_set] < [dict get $counts gates] \
    || [dict get $counts macro_pins_set] < [dict get $counts macro_pins] \
    || [dict get $counts ports_set] < [dict get $counts ports]} {
  puts "not found in the activity, such as: [join [lrange $missed 0 19] {, }]"
  fail [format "the activity reaches %.1f%% of the registers of %s (at least %.0f%%) or misses a gate, SRAM output or input" \
    [expr {100.0 * $share}] $stage [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
}

# POWER
# report_groups SOURCE: the power by group, parsed from the report, in mW
proc report_groups {source} {
  report_power
  set file $::out/groups_$source.json
  report_power -format json > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set groups [dict create]
  foreach {group key} {Sequential sequential Combinational combinational Clock clock Macro macro Total total} {
    if {![regexp "\"$group\": \{(\[^\}\]*)\}" $text -> body]} {
      fail "the power report of $source has no group $group"
    }
    foreach kind {internal switching leakage total} {
      if {![regexp "\"$kind\": (\[-+0-9.eE\]+)" $body -> value] || ![string is double -strict $value]} {
        fail "the power report of $source has no $kind power of $group"
      }
      dict set groups $key $kind [expr {$value * 1e3}]
    }
  }
  foreach key {sequential combinational clock macro total} {
    if {[dict get $groups $key total] <= 0.0} {
      fail "the $key power of $source is [dict get $groups $key total] mW"
    }
  }
  return $groups
}

# write_instances FILE: internal, switching, leakage and total power of every leaf cell, in W
proc write_instances {file} {
  set report $file.report
  report_power -instances [get_cells *] -digits 9 > $report
  set cells [dict create]
  foreach inst [get_cells *] {
    dict set cells [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]
  }
  set rows {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] != 5 || ![string is double -strict [lindex $words 0]]} {
      continue
    }
    lassign $words internal switching leakage total name
    set name [string map {\\ {}} $name]
    if {![dict exists $cells $name]} {
      fail "the power report names $name, which is no cell of the design"
    }
    lappend rows [list $name [dict get $cells $name] $internal $switching $leakage $total]
  }
  close $handle
  file delete $report
  if {[llength $rows] != [dict size $cells]} {
    fail "the power report lists [llength $rows] of [dict size $cells] cells"
  }
  set handle [open $file w]
  puts $handle [join {instance cell internal_w switching_w leakage_w total_w} \t]
  set sum 0.0
  foreach row [lsort -index 0 $rows] {
    puts $handle [join $row \t]
    set sum [expr {$sum + [lindex $row 5]}]
  }
  close $handle
  return [expr {$sum * 1e3}]
}

# summary_lines SOURCE GROUPS: one POWER line a figure
proc summary_lines {source groups} {
  set lines {}
  foreach key {total sequential combinational clock macro} {
    lappend lines [format "POWER %s %s %-13s %9.3f mW" $::stage $source $key [dict get $groups $key total]]
  }
  foreach kind {internal switching leakage} {
    lappend lines [format "POWER %s %s %-13s %9.3f mW" $::stage $source $kind [dict get $groups total $kind]]
  }
  return $lines
}

# check_sum SOURCE GROUPS SUM: the instance table must add up to the report's total
proc check_sum {source groups sum} {
  set total [dict get $groups total total]
  if {abs($sum - $total) > 0.005 * $total} {
    fail [format "the instance table of %s adds up to %.3f mW, the report to %.3f mW" $source $sum $total]
  }
}

set placement [report_groups placement]
check_sum placement $placement [write_instances $out/instances.tsv]
set lines [concat [list $annotation] [summary_lines placement $placement]]

# ROUTED EXTRACTION
# A routed stage is also reported on its own extraction, which is what sign-off compares with.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set extracted [report_groups spef]
  check_sum spef $extracted [write_instances $out/instances_spef.tsv]
  set lines [concat $lines [summary_lines spef $extracted]]
}

set handle [open $out/summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "ok   power of $stage"
