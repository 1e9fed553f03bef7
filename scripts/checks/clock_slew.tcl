source [file join [file dirname [info script]] libraries.tcl]

# Transitions on the clock paths of one level, against the SDC's own limit
# on clock paths (set_max_transition -clock_path), in one mode at one corner.
# The level is read as sign-off reads it: its final netlist, the parasitics
# that sign-off extracted, and the macros' and partitions' Liberty views.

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
  set level [setting SLEW_LEVEL]
  set mode [setting SLEW_MODE]
  set corner [setting SLEW_CORNER]

  read_libraries [concat [kit_libraries $corner] [expr {[info exists ::env(SLEW_LIBS)] ? $::env(SLEW_LIBS) : {}}]]
  read_verilog [readable [setting SLEW_NETLIST]]
  link_design [setting SLEW_TOP]
  read_spef [readable [setting SLEW_SPEF]]

  # The timer keeps set_max_transition -clock_path but does not apply it in
  # its slew checks, so the limits are taken as the constraints set them.
  rename sta::set_slew_limit_clk sta::set_slew_limit_clk_kept
  proc sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      dict set ::clock_path_limits [get_name $clock] [sta::time_sta_ui $slew]
    }
    sta::set_slew_limit_clk_kept $clock $rise_fall $path_type $min_max $slew
  }
  set ::clock_path_limits [dict create]
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach sdc [setting SLEW_SDC] {
    read_sdc [readable $sdc]
  }
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    if {![dict exists $::clock_path_limits [get_name $clock]]} {
      error "the constraints set no clock-path transition limit on [get_name $clock]"
    }
  }
  set limits [lsort -unique -real [dict values $::clock_path_limits]]
  if {[llength $limits] != 1} {
    error "the clocks have different clock-path limits ($limits), which this check does not tell apart"
  }
  set limit [lindex $limits 0]

  # every pin on a clock path against the limit
  set pins [get_pins *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  set clock_pins 0
  set worst 0.0
  set worst_pin ""
  set rows {}
  foreach pin $pins {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr clock_pins
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "no $property at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend rows [list [get_full_name $pin] $slew]
    }
  }
  if {!$clock_pins} {
    error "no pin on a clock path"
  }
  set clock_over [llength $rows]
  puts [format "clock_slew %s %s %s pins %d worst %.1f ps at %s limit %.1f ps violations %d" \
    $level $mode $corner $clock_pins $worst $worst_pin $limit $clock_over]
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 19] {
    puts [format "clock_slew %s %s %s over %s %.1f ps" $level $mode $corner {*}$row]
  }
  return [expr {$clock_over == 0}]
}

if {[catch {measure} passed]} {
  puts "error: $passed"
  set passed 0
}
check_verdict clock_slew $passed
exit [expr {$passed ? 0 : 1}]
