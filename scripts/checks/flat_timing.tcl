source [file join [file dirname [info script]] libraries.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "no file $path"
  }
  return $path
}

proc measure {} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set partition_master [setting FLAT_PARTITION_MASTER]

  # libraries of the corner
  set kit [dict get {slow SS fast FF} $corner]
  set macros [expr {[info exists ::env(FLAT_LIBS)] ? $::env(FLAT_LIBS) : {}}]
  read_libraries [concat [kit_libraries $kit] $macros]

  # both levels' netlists, the top linked over the partition
  read_verilog [readable [setting FLAT_PARTITION_NETLIST]]
  read_verilog [readable [setting FLAT_TOP_NETLIST]]
  link_design [setting FLAT_TOP]
  set copies [get_cells -filter "ref_name == $partition_master" *]
  if {![llength $copies]} {
    error "no $partition_master instances in the top"
  }

  # parasitics of each level, the partition's once for each copy
  read_spef [readable [setting FLAT_TOP_SPEF]]
  set partition_spef [readable [setting FLAT_PARTITION_SPEF]]
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $partition_spef
  }

  # constraints as sign-off reads them
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach sdc [setting FLAT_SDC] {
    read_sdc [readable $sdc]
  }
  set_propagated_clock [all_clocks]
  # The partition's constraints are not read at the top, so the doubled derate
  # of its typical-only delay-line macros is set here as in its own SDC.
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }

  set passed 1
  set checks [expr {$corner eq "slow" ? {max min} : {min}}]
  foreach side $checks {
    set name [dict get {max setup min hold} $side]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {$wns eq "" || ![string is double -strict $wns]} {
      error "no $name slack"
    }
    puts [format "flat %s %s %s wns %.1f ps tns %.1f ps" $mode $corner $name $wns $tns]
    if {$wns < 0} {
      set passed 0
      report_checks -path_delay $side -format end -group_path_count 5
    }
  }

  # slew against the constraints' limit
  set slew_slack [sta::max_slew_check_slack]
  set slew_limit [sta::max_slew_check_limit]
  if {![string is double -strict $slew_slack] || ![string is double -strict $slew_limit]} {
    error "no slew check"
  }
  set violations [sta::max_slew_violation_count]
  puts [format "flat %s %s slew worst %.1f ps limit %.1f ps violations %d" $mode $corner \
    [expr {$slew_limit - $slew_slack}] $slew_limit $violations]
  if {$violations > 0} {
    set passed 0
    report_check_types -max_slew -violators
  }
  return $passed
}

if {[catch {measure} passed]} {
  puts "error: $passed"
  set passed 0
}
check_verdict flat_timing $passed
exit [expr {$passed ? 0 : 1}]
