source scripts/verdicts.tcl

# VIEWS
foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design tde

# A cell that no Liberty file holds is linked as an empty box, and the paths through it vanish.
set missing {}
foreach inst [get_cells *] {
  dict lappend references [get_property $inst ref_name] [get_full_name $inst]
}
dict for {reference insts} $references {
  if {[llength [get_lib_cells -quiet */$reference]] == 0} {
    lappend missing "$reference ([llength $insts], such as [lindex $insts 0])"
  }
}
if {[llength $missing] > 0} {
  fail "cells missing from the Liberty files: [join $missing {, }]"
  finish "TIMING SKY130"
}
read_sdc $::env(TIMING_SDC)

# ENDPOINTS
# One path to each endpoint, both sides. Recovery and removal end on the asynchronous pins and are kept apart.
set asynchronous {}
foreach pin [all_registers -async_pins] {
  dict set asynchronous [get_full_name $pin] 1
}
set groups {}
set endpoints {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    if {[dict exists $asynchronous $pin]} {
      set check [expr {$side eq "max" ? "recovery" : "removal"}]
    } else {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set slack [get_property $end slack]
    set key [list $clock $check]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0.0 0 $end]
    }
    lassign [dict get $groups $key] worst total count worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
    dict set groups $key [list $worst $total [incr count] $worst_end]
    dict set endpoints $pin 1
  }
}
if {[dict size $endpoints] == 0} {
  fail "no timed endpoint"
  finish "TIMING SKY130"
}

# SLACK
proc figure {groups clock check} {
  if {![dict exists $groups [list $clock $check]]} {
    return "$check none"
  }
  lassign [dict get $groups [list $clock $check]] worst total count
  format "%s %+.3f ns, TNS %.3f ns over %d endpoints" $check $worst $total $count
}
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
set worst_setup ""
set worst_hold ""
foreach clock $clocks {
  set line "$clock [figure $groups $clock setup], [figure $groups $clock hold]"
  set bad 0
  foreach check {setup hold} {
    if {![dict exists $groups [list $clock $check]]} continue
    set worst [lindex [dict get $groups [list $clock $check]] 0]
    if {$worst < 0} {
      set bad 1
    }
    set name worst_$check
    if {[set $name] eq "" || $worst < [set $name]} {
      set $name $worst
    }
  }
  if {$bad} {
    fail $line
  } else {
    pass $line
  }
}

# RECOVERY
# The heaviest net on a path, as the cause of a recovery figure.
proc heaviest_net {end} {
  set heaviest ""
  set most 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {$loads > $most} {
      set most $loads
      set heaviest "[get_full_name $pin] drives $most pins"
    }
  }
  return $heaviest
}

# Each reset drives all of its registers from one cell, since synthesis leaves buffer trees to layout. The reference is
# never laid out, so recovery is listed but not judged. Removal is judged like hold.
foreach clock $clocks {
  if {[dict exists $groups [list $clock recovery]]} {
    lassign [dict get $groups [list $clock recovery]] worst total count end
    set cause [expr {$worst < 0 ? ": [heaviest_net $end]" : ""}]
    puts "note $clock [figure $groups $clock recovery], not judged$cause"
  }
  if {[dict exists $groups [list $clock removal]]} {
    set line "$clock [figure $groups $clock removal]"
    if {[lindex [dict get $groups [list $clock removal]] 0] < 0} {
      fail $line
    } else {
      pass $line
    }
  }
}

# UNCONSTRAINED
sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained [lsearch -all -inline -regexp [split $report "\n"] {^\s+\S}]
if {[string match *unconstrained* $report]} {
  fail "unconstrained endpoints: [llength $unconstrained], such as [string trim [lindex $unconstrained 0]]"
} else {
  pass "[dict size $endpoints] endpoints timed, none unconstrained"
}

if {$worst_setup eq "" || $worst_hold eq ""} {
  fail "no setup or no hold check on any clock"
  finish "TIMING SKY130"
}
set line [format "sky130 reference at ss_100C_1v60, ideal clocks and no wires (not placed): setup %+.3f ns, hold %+.3f ns" \
  $worst_setup $worst_hold]
if {$failures > 0} {
  puts "FAIL $line"
} else {
  puts "ok   $line"
}
finish "TIMING SKY130"