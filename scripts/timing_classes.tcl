# VIEWS
foreach lib $::env(CLASS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)
set delay [expr {$::env(CLASS_CORNER) eq "slow" ? "max" : "min"}]

proc worst {paths} {
  set slack ""
  set endpoint ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_property $path endpoint]
    }
  }
  if {$slack eq ""} {
    puts "FAIL no paths found"
    exit 1
  }
  return [list $slack $endpoint]
}

proc clock_arrival {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate lib_pin_name] in {CLK A_CLK}} {
      return [get_property $candidate arrival_${::delay}_rise]
    }
  }
  puts "FAIL no clock pin beside [get_full_name $pin]"
  exit 1
}

proc line {class slack endpoint {extra ""}} {
  puts [format "CLASS %-32s %7.3f ns  %s%s" $class $slack [get_full_name $endpoint] $extra]
}

# SRAM READS
# The skew is the capture flops' clock arrival less the macro's, at this corner.
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  set bank [lindex [split $name .] end-1]
  set reads [find_timing_paths -from [get_pins $name/A_CLK] -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
  lassign [worst $reads] slack endpoint
  set skew [expr {[clock_arrival $endpoint] - [get_property [get_pins $name/A_CLK] arrival_${delay}_rise]}]
  line "read $bank" $slack $endpoint [format "  skew %.3f ns" $skew]
  set inputs [get_pins -quiet $name/A_* -filter "direction == input"]
  lassign [worst [find_timing_paths -to $inputs -path_delay $delay -group_path_count 100 -endpoint_path_count 1]] slack endpoint
  line "into $bank" $slack $endpoint
}

# DECISION LOOP
set decision [get_cells u_fbf.u_slicer.decision*]
lassign [worst [find_timing_paths -from $decision -path_delay $delay -group_path_count 100 -endpoint_path_count 1]] slack endpoint
line "decision to the lanes" $slack $endpoint
lassign [worst [find_timing_paths -to $decision -path_delay $delay -group_path_count 100 -endpoint_path_count 1]] slack endpoint
line "equalized sample to decision" $slack $endpoint

# FEEDTHROUGH
lassign [worst [find_timing_paths -from [get_ports ft_in*] -path_delay $delay -group_path_count 400 -endpoint_path_count 1]] slack endpoint
line "ft_in to stage one" $slack $endpoint
lassign [worst [find_timing_paths -from [get_cells u_ft.stage_one*] -to [get_cells u_ft.ft_out*] -path_delay $delay \
  -group_path_count 400 -endpoint_path_count 1]] slack endpoint
line "stage one to stage two" $slack $endpoint
lassign [worst [find_timing_paths -to [get_ports ft_out*] -path_delay $delay -group_path_count 400 -endpoint_path_count 1]] slack endpoint
line "stage two to ft_out" $slack $endpoint

puts "ok   timing classes at the $::env(CLASS_CORNER) corner"
