proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {POWER_DB POWER_SAIF POWER_SCOPE POWER_OUT POWER_LIB_FILES SDC_FUNC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_DB) $::env(POWER_SAIF) $::env(POWER_LIB_FILES) $::env(SDC_FUNC)] {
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
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_activity_annotation -report_unannotated > $out/unannotated.txt

# A net counts as annotated when the pin or port that drives it has an activity from the workload. The timer gives the
# pins of the clock network the activity of their clock in place of the file's, so those count apart.
set driven 0
set origins [dict create saif 0 clock 0]
set missed {}
foreach net [get_nets *] {
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
    [get_ports -quiet -of_objects $net -filter "direction==input"]]
  if {[llength $drivers] == 0} {
    continue
  }
  incr driven
  set origin [lindex [get_property [lindex $drivers 0] activity] 2]
  if {[dict exists $origins $origin]} {
    dict incr origins $origin
  } elseif {[llength $missed] < 20} {
    lappend missed [get_full_name $net]
  }
}
set covered [expr {[dict get $origins saif] + [dict get $origins clock]}]
if {$driven == 0} {
  fail "no net of $stage has a driver"
}
set share [expr {double($covered) / $driven}]
set annotation [format "ANNOTATED %d of %d driven nets (%.1f%%): %d from the workload, %d from their clock, %d not" \
  $covered $driven [expr {100.0 * $share}] [dict get $origins saif] [dict get $origins clock] [expr {$driven - $covered}]]
puts $annotation
if {$share < $::env(POWER_MIN_ANNOTATED)} {
  puts "unannotated nets such as: [join $missed {, }]"
  fail [format "the activity reaches %.1f%% of the driven nets of %s, under %.0f%%" [expr {100.0 * $share}] $stage \
    [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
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
