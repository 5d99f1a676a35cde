# VIEWS
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/6_final.odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set out [open $::env(CHECK_OUT) w]
puts $out "CORNER $::env(CHECK_CORNER)"

# PORT CHECKS
# Each input is timed from zero input delay on the clock that captures it and without clock uncertainty, which the chip
# sets for itself, so that the slack gives the port's setup and hold as a model states them. The derates stay, since
# the chip puts none on a check. The delays are set once for all ports, because each change of a constraint costs a
# new timing update.
set_clock_uncertainty 0 [all_clocks]
set clocked {}
foreach port [all_inputs -no_clocks] {
  set first [lindex [find_timing_paths -from $port -path_delay max] 0]
  if {$first eq ""} {
    puts $out "UNTIMED [get_full_name $port]"
    continue
  }
  if {[get_property $first startpoint_clock] in {"" NULL}} {
    puts $out "UNCLOCKED [get_full_name $port]"
    continue
  }
  set captured {}
  foreach clock [all_clocks] {
    if {[llength [find_timing_paths -from $port -to $clock -path_delay max]]} {
      lappend captured [get_full_name $clock]
    }
  }
  if {[llength $captured] == 1} {
    dict lappend clocked [lindex $captured 0] $port
  } else {
    puts $out "CAPTURED [get_full_name $port] $captured"
  }
}
dict for {clock ports} $clocked {
  set_input_delay 0 -clock $clock $ports
}
dict for {clock ports} $clocked {
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    foreach edge {rise fall} {
      foreach {kind side} {setup max hold min} {
        set path [lindex [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side] 0]
        if {$path eq ""} {
          continue
        }
        set slack [get_property $path slack]
        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        puts $out [format "ARC %s %s %s %s %.6f" [get_full_name $port] $clock $kind $edge $value]
      }
    }
  }
}

# CLOCK TO OUTPUT
# A model's delay arcs carry no derate, because the chip derates them as it does its own cells.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set found 0
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach {kind side} {late max early min} {
        set path [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] 0]
        if {$path eq ""} {
          continue
        }
        puts $out [format "ARC %s %s %s %s %.6f" $name [get_full_name $clock] $kind $edge [get_property $path arrival]]
        incr found
      }
    }
  }
  if {!$found} {
    puts $out "UNTIMED $name"
  }
}
puts $out "END"
close $out
