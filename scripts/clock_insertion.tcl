proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# VIEWS
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# TREE
# With no tree the port drives the registers, and the latency is only wire.
set root [[$block findBTerm clk] getNet]
set loads [llength [$root getITerms]]
if {$loads > 8} {
  fail "clk drives $loads pins straight from its port: the layout has no clock tree"
}
if {[$root getWire] eq "NULL"} {
  fail "clk has no routed wire: the check times the routed layout only"
}

# PARASITICS
# A SPEF given in CHECK_SPEF replaces the extraction, for a layout extracted elsewhere.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set source [file tail $::env(CHECK_SPEF)]
} else {
  define_process_corner -ext_model_index 0 max
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  set source [file tail $::env(CHECK_RCX_RULES)]
}

# Every driver of the clock network must carry parasitics, or its wire counts as nothing.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers in the annotation report"
}
set bare_clock {}
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin ne "NULL" && [sta::is_clock $pin]} {
    lappend bare_clock [string trim $name]
  }
}
if {[llength $bare_clock] > 0} {
  fail "[llength $bare_clock] clock drivers without parasitics from $source, such as [lindex $bare_clock 0]"
}

# SINKS
# Every register clock pin of clk and every SRAM clock pin is a sink. A clock gate passes the clock on to registers,
# which are sinks themselves.
set sinks {}
set macros 0
set gates 0
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [get_property $pin instance]
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} {
    incr gates
    continue
  }
  if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
    incr macros
  }
  lappend sinks $pin
}
set block_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr block_macros
  }
}
if {[llength $sinks] == 0} {
  fail "no register clock pin of clk found"
}
if {$macros != $block_macros} {
  fail "$macros of $block_macros SRAM clock pins are clk sinks"
}

# ARRIVALS
# Late arrival of the rising clk edge with the late derate, as setup sees it at the slow corner. Sign-off quotes the
# mean of the registers, midway between early and late, so that figure is logged too.
set latest ""
set earliest ""
set late_sum 0.0
set midway_sum 0.0
set registers 0
foreach pin $sinks {
  sta::with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    fail "no arrival of clk at [get_full_name $pin]"
  }
  if {[string is double -strict $rise_late]} {
    lassign [list $rise_early $rise_late] early late
  } elseif {[string is double -strict $fall_late]} {
    lassign [list $fall_early $fall_late] early late
  } else {
    fail "clk does not reach [get_full_name $pin]"
  }
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$earliest eq "" || $late < $earliest} {
    set earliest $late
    set earliest_pin [get_full_name $pin]
  }
  set late_sum [expr {$late_sum + $late}]
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    set midway_sum [expr {$midway_sum + ($early + $late) / 2}]
    incr registers
  }
}
set count [llength $sinks]
set mean [expr {$late_sum / $count}]

# REPORT
report_clock_latency -clock clk
puts [format "latest   %.3f ns at %s" $latest $latest_pin]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "mean     %.3f ns late over %d sinks, %.3f ns midway over %d registers" $mean $count \
  [expr {$midway_sum / $registers}] $registers]
puts "parasitics from $source, $unannotated drivers without any, $gates clock gates passed through"

set limit 3.0
set line [format "clk insertion %.2f ns latest, %.2f mean, %.2f earliest over %d sinks (%d SRAM) at the slow corner, %s (limit %.1f)" \
  $latest $mean $earliest $count $macros $source $limit]
if {$latest > $limit} {
  fail $line
}
puts "ok   $line"
