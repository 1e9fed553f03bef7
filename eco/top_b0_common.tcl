# procedures of the top's b0 rounds

# hold through the partitions' views
# The views are written by OpenSTA's write_timing_model, which keeps the
# latest arrival at each output port and no earliest one, and builds the
# clock-to-output table from it. The fast view therefore times each partition
# output later than the partition can launch it. Over the 220 outputs of the
# B0 partition of release_4, the top's timing through the fast view (with the
# constraints' early derate of 0.95) read each output 17.4 to 24.3 ps later
# than flat timing of both netlists with their parasitics. The rounds saw
# u_smp1_ready.ready_q at +6 ps or more of hold, and flat timing read it at
# -1.2 ps at FF. The rounds therefore time the partitions' delay arcs with an
# early derate of 0.83 in place of the constraints' 0.95: the factor that
# brings an output's view arrival down to its flat arrival was 0.840 to 0.86
# over the 220 outputs, so 0.83 leaves every output at or before its flat
# arrival. It is a repair margin of the rounds alone: sign-off and flat timing
# read the constraints unchanged, and setup, which reads late arrivals, does
# not see it. Instance derates outrank the constraints' global ones, so a
# later read_sdc leaves it in place.
set ::b0_view_early_derate 0.83
proc b0_partition_view_derate {} {
  set partitions [get_cells -quiet -filter "ref_name == sme_partition" *]
  if { [llength $partitions] != 4 } {
    error "b0: [llength $partitions] partition instances found for the view derate, not 4"
  }
  set_timing_derate -early -cell_delay $::b0_view_early_derate $partitions
  puts "b0 partition views: early cell derate $::b0_view_early_derate on [llength $partitions] partitions"
}

# registers keep their masters
# The rounds' clock tree check refuses a register whose master changed, since
# the B0 keeps the A0's clock tree as it is. Held dont_touch, the registers would also
# bar buffers in front of their pins (RSZ-3006), so every sequential master of
# the libraries is dont_use in the repairs instead: the registers keep their
# masters, and the nets into and out of them stay open to buffering.
proc b0_hold_register_masters {} {
  if { [info exists ::b0_register_masters] } {
    return
  }
  set ::b0_register_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isSequential] } {
        lappend ::b0_register_masters {*}[get_lib_cells -quiet */[$master getName]]
      }
    }
  }
  if { ![llength $::b0_register_masters] } {
    error "b0: no sequential master found in the libraries"
  }
  set_dont_use $::b0_register_masters
  puts "b0 registers: [llength $::b0_register_masters] sequential lib cells dont_use in the repairs"
}

# reset inputs' hold
# The A0's routed repair asks rst_n and fabric_rst_n for 15 ps more hold than
# the constraints give, for the reason given in flow/scripts/top_routed_clock.tcl:
# shift mode times them into the reset synchronizers from a mean clock arrival
# that the flow's mode does not read. The B0 rounds ask the same after each
# read of the constraints, with the B0's hold uncertainty on top.
proc b0_reset_input_hold {} {
  set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival fabric_clk] -min -15 [get_ports fabric_rst_n]
  puts "b0 reset inputs: hold asked 15 ps tighter"
}

# The rounds' written constraints leave the derate out, so that the final
# report reads the constraints as sign-off does: the four instance lines are
# taken out of the file, and a count other than four stops the run.
rename write_sdc b0_write_sdc_alone
proc write_sdc {args} {
  uplevel 1 [list b0_write_sdc_alone {*}$args]
  set path [lindex $args end]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set pattern [format {^set_timing_derate -cell_delay -early %.4f \[get_cells \{u_part[0-3]\}\]$} \
    $::b0_view_early_derate]
  set kept [lsearch -all -inline -not -regexp $lines $pattern]
  set removed [expr { [llength $lines] - [llength $kept] }]
  if { $removed != 4 } {
    error "b0: $removed partition view derate lines in $path, not 4"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "b0 partition views: the view derate left out of $path"
}

# worst paths with their nets, slews and loads
# The log then shows where a round gains or loses slack between the
# estimated and the extracted wires (top_b0_2 went from +0.6 ps placed to
# -42.7 ps routed at the slow corner, with no path on record).
# With wires given, the routed length of each net of the worst setup path is
# reported by layer, since the lower layers have three to four times the
# resistance of M6 and M7.
proc b0_report_paths {label {wires 0}} {
  puts "b0 $label: worst setup paths at slow"
  utl::teeStringBegin
  report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack \
    -fields {slew cap net fanout} -digits 1
  set text [utl::teeStringEnd]
  puts $text
  if { $wires } {
    # the nets of the first path only
    set first [lindex [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] 0]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $first] {
      lappend names $name
    }
    puts "b0 $label: routed wires of the worst setup path's nets"
    if { [llength $names] } {
      report_wire_length -net $names -detailed_route -verbose
    }
  }
  puts "b0 $label: worst hold paths at fast"
  report_checks -path_delay min -corner fast -group_path_count 3 -sort_by_slack \
    -fields {slew cap net fanout} -digits 1
}

# routed length against the pins' bounding box for the rerouted nets
# A net whose route is much longer than its pins' half perimeter has a
# detour that the Steiner estimate of the placed round did not see.
proc b0_report_detours {nets count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hpwls [dict create]
  foreach net $nets {
    if { [$net getWire] eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    dict set hpwls [$net getName] \
      [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu }]
  }
  # the routed length from the router's own report
  utl::teeStringBegin
  if { [dict size $hpwls] } {
    report_wire_length -net [dict keys $hpwls] -detailed_route
  }
  set text [utl::teeStringEnd]
  set rows {}
  foreach {line name length} [regexp -all -inline -line {Net (\S+) detailed route wire length: ([0-9.]+)um} $text] {
    set name [string map {\\ {}} $name]
    if { [dict exists $hpwls $name] } {
      set hpwl [dict get $hpwls $name]
      lappend rows [list [expr { $length - $hpwl }] $length $hpwl $name]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  puts "b0 detours: [llength $rows] routed nets, the $count longest over their pins' half perimeter"
  foreach row [lrange $rows 0 [expr { $count - 1 }]] {
    lassign $row excess length hpwl name
    puts [format "b0 detour: %-40s routed %8.1f um, half perimeter %8.1f um" $name $length $hpwl]
  }
}

# hold endpoints that repair_timing -hold leaves
# The hold repair can leave a few endpoints in every round (RSZ-0064): both
# top rounds of top_b0_2 ended with 2 endpoints at -1.1 ps at the fast
# corner. Each such endpoint pin gets a buffer of its own in front of it
# (insert_buffer -load_pins), only where the slow corner leaves that pin
# enough setup slack for the buffer's delay. The buffers carry "hold" in
# their names, so that the hold-buffer share counts them.
set ::b0_hold_index 0
proc b0_hold_leftovers {margin setup_room} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # names first: a path found before a buffer is inserted no longer stands
  # after it (the session crashed on one)
  set endpoints [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
      set name [get_full_name [$path pin]]
      if { ![dict exists $endpoints $name] } {
        dict set endpoints $name [list $corner [sta::time_sta_ui [$path slack]]]
      }
    }
  }
  set added 0
  set left 0
  dict for {name found} $endpoints {
    lassign $found corner hold
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      puts [format "b0 hold leftover: %s at %.1f ps (%s) is a port, left" $name $hold $corner]
      incr left
      continue
    }
    set setup [get_property [get_pins $name] slack_max]
    if { $setup < $setup_room } {
      puts [format "b0 hold leftover: %s at %.1f ps (%s), setup %.1f ps under %.1f, left" \
        $name $hold $corner $setup $setup_room]
      incr left
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr ::b0_hold_index
    insert_buffer -load_pins [list $name] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name b0_hold_$::b0_hold_index -net_name b0_hold_net_$::b0_hold_index
    puts [format "b0 hold leftover: %s at %.1f ps (%s), setup %.1f ps: buffer b0_hold_%d" \
      $name $hold $corner $setup $::b0_hold_index]
    incr added
  }
  puts "b0 hold leftovers: $added buffers, $left endpoints left"
}

# every data net routed again from its guide
# On this machine's router, a detailed route run again on the routed top
# stops on pins without access points even with no change made, and a route
# of the touched nets alone ended with markers that no pass reduced: 55 in
# the A0 routed repair (top_route_12), 794 in the first B0 round (top_b0_3).
# A route of the whole top from the guides came out clean (top_route_13).
# Each detailed route of the top's B0 rounds therefore takes out the wires of
# every data net first, and the router routes them again from their guides;
# the clock nets, held by the B0 rules, keep their wires. The count of nets
# rerouted is then every data net, not the touched ones alone.
proc b0_install_data_reroute {} {
  rename ::detailed_route ::b0_detailed_route_pass
  proc ::detailed_route {args} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net isSpecial] || [dict exists $::clock_net_names [$net getName]] } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "b0 route: the wires of $count data nets taken out, to be routed again from their guides;\
      the [dict size $::clock_net_names] clock nets keep theirs"
    ::b0_detailed_route_pass {*}$args
  }
}

# markers of a detailed route, from its report
# Each entry is {type layer x0 y0 x1 y1 sources}, in microns, with the
# sources as the report names them (net:NAME, inst:NAME, obs, ...).
proc b0_read_markers {path} {
  set markers {}
  if { ![file exists $path] } {
    return $markers
  }
  set handle [open $path]
  set type ""
  set sources {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s*srcs: (.*)$} $line -> list] } {
      set sources [string trim $list]
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $sources]
    } elseif { [string trim $line] ne "" && ![regexp {^\s*comment:} $line] } {
      close $handle
      error "b0: unparsed line in $path: $line"
    }
  }
  close $handle
  return $markers
}

# The report names objects as the database does, with backslashes before
# brackets, so the sources are split as a string and not read as a Tcl list.
proc b0_marker_sources {marker} {
  return [lsearch -all -inline -not -exact [split [lindex $marker 6] " \t"] ""]
}

# cells binned by place, for the cells near a marker
proc b0_bin_cells {size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { int([$box xMin] / double($dbu) / $size) }]
    set x1 [expr { int([$box xMax] / double($dbu) / $size) }]
    set y0 [expr { int([$box yMin] / double($dbu) / $size) }]
    set y1 [expr { int([$box yMax] / double($dbu) / $size) }]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  return $bins
}

proc b0_cells_near {bins size x0 y0 x1 y1 radius} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr { $x0 - $radius }]
  set right [expr { $x1 + $radius }]
  set bottom [expr { $y0 - $radius }]
  set top [expr { $y1 + $radius }]
  set found [dict create]
  for {set x [expr { int(floor($left / $size)) }]} {$x <= int(floor($right / $size))} {incr x} {
    for {set y [expr { int(floor($bottom / $size)) }]} {$y <= int(floor($top / $size))} {incr y} {
      if { ![dict exists $bins $x,$y] } {
        continue
      }
      foreach inst [dict get $bins $x,$y] {
        set box [$inst getBBox]
        if { [$box xMax] / double($dbu) >= $left && [$box xMin] / double($dbu) <= $right &&
             [$box yMax] / double($dbu) >= $bottom && [$box yMin] / double($dbu) <= $top } {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $found]
}

# what the markers are made of
# By rule and layer, by the kind of net they name, and whether a cell that
# the eco added, resized or moved lies under them.
# The A0 routed repair of the top reads its markers with the same procedure,
# under a prefix of its own.
proc b0_report_markers {label markers bins reference_cells {prefix "b0 markers"}} {
  set kinds [dict create]
  set sides [dict create]
  set on_changed 0
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 sources
    dict incr kinds "$type on $layer"
    set classes {}
    foreach source [b0_marker_sources $marker] {
      if { [regexp {^net:(.*)$} $source -> name] } {
        if { $name in {VDD VSS} } {
          lappend classes supply
        } elseif { [dict exists $::clock_net_names $name] } {
          lappend classes clock
        } elseif { [dict exists $::touched $name] } {
          lappend classes rerouted
        } else {
          lappend classes kept
        }
      } else {
        lappend classes [lindex [split $source :] 0]
      }
    }
    dict incr sides [join [lsort -unique $classes] +]
    foreach inst [b0_cells_near $bins 5.0 $x0 $y0 $x1 $y1 0] {
      set name [$inst getName]
      if { ![dict exists $reference_cells $name] ||
           [dict get $reference_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
        incr on_changed
        break
      }
    }
  }
  puts "$prefix $label: [llength $markers], $on_changed over a cell that was added, resized or moved"
  foreach kind [lsort [dict keys $kinds]] {
    puts "$prefix $label: [dict get $kinds $kind] $kind"
  }
  foreach side [lsort [dict keys $sides]] {
    puts "$prefix $label: [dict get $sides $side] between $side nets or objects"
  }
}

# the touched nets routed first, then the nets in the markers' way
# After each pass the data nets that the markers name lose their wires, and
# from the second step also every data net of a cell within a radius of a
# marker, widened at each step. Clock nets keep their wires throughout. If
# markers remain after the last step, every data net is routed again from
# its guide, as b0_install_data_reroute does.
set ::b0_reroute_radii {0 1 3}
proc b0_install_touched_reroute {reference_cells_variable} {
  set ::b0_reference_cells_variable $reference_cells_variable
  rename ::detailed_route ::b0_detailed_route_pass
  proc ::detailed_route {args} {
    set report [lindex $args [expr { [lsearch -exact $args -output_drc] + 1 }]]
    if { ![info exists ::b0_changed_nets] } {
      set ::b0_changed_nets [dict keys $::touched]
    }
    set reference_cells [set ::$::b0_reference_cells_variable]
    set steps [llength $::b0_reroute_radii]
    for {set step 0} {1} {incr step} {
      file delete -force $report
      ::b0_detailed_route_pass {*}$args
      if { ![file exists $report] } {
        error "b0: the router wrote no marker report $report"
      }
      set markers [b0_read_markers $report]
      set bins [b0_bin_cells 5.0]
      b0_report_markers "step $step" $markers $bins $reference_cells
      if { ![llength $markers] } {
        puts "b0 route: clean after step $step, [dict size $::touched] nets rerouted"
        return
      }
      # markers on clock wires
      # A detailed route in a new session on the unchanged routed partition
      # reads 198 markers on clock wires that its own route did not leave,
      # 187 of them against the supply rails and 9 against data wires
      # (route_noop_1), and sign-off does not count them. The data nets that
      # a marker names are rerouted once. Only markers without a clock net
      # widen the route to the cells around them.
      set data_only {}
      set with_clock {}
      foreach marker $markers {
        set data 0
        set clock 0
        foreach source [b0_marker_sources $marker] {
          if { ![regexp {^net:(.*)$} $source -> name] || $name in {VDD VSS} } {
            continue
          }
          if { [dict exists $::clock_net_names $name] } {
            set clock 1
          } else {
            set data 1
          }
        }
        if { $data && $clock } {
          lappend with_clock $marker
        } elseif { $data } {
          lappend data_only $marker
        }
      }
      if { ![llength $data_only] && ($step > 0 || ![llength $with_clock]) } {
        puts "b0 route: after step $step the [llength $markers] markers left are on clock wires,\
          [dict size $::touched] nets rerouted"
        return
      }
      if { $step == $steps } {
        break
      }
      set radius [lindex $::b0_reroute_radii $step]
      set nets [dict create]
      foreach marker [concat $data_only $with_clock] {
        foreach source [b0_marker_sources $marker] {
          if { [regexp {^net:(.*)$} $source -> name] } {
            set net [[ord::get_db_block] findNet $name]
            if { $net ne "NULL" } {
              dict set nets $name $net
            }
          }
        }
      }
      if { $step > 0 } {
        foreach marker $data_only {
          lassign $marker type layer x0 y0 x1 y1
          foreach inst [b0_cells_near $bins 5.0 $x0 $y0 $x1 $y1 $radius] {
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if { $net ne "NULL" } {
                dict set nets [$net getName] $net
              }
            }
          }
        }
      }
      set count 0
      dict for {name net} $nets {
        if { [$net isSpecial] || [dict exists $::clock_net_names $name] } {
          continue
        }
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        dict set ::touched $name $net
        incr count
      }
      puts "b0 route step $step: $count data nets in the markers' way\
        [expr { $step > 0 ? "(cells within $radius um)" : "(named by the markers)" }] taken out"
      if { $count == 0 && $step > 0 } {
        break
      }
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net isSpecial] || [dict exists $::clock_net_names [$net getName]] } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
      dict set ::touched [$net getName] $net
    }
    puts "b0 route: markers remain, the wires of $count data nets taken out, to be routed again from their guides"
    file delete -force $report
    ::b0_detailed_route_pass {*}$args
    b0_report_markers "full reroute" [b0_read_markers $report] [b0_bin_cells 5.0] $reference_cells
  }
}

# endpoint slacks, to see what a round moves where it changed nothing
# Setup at the slow corner and hold at the fast one, for every endpoint
# within 100 ps of failing.
proc b0_endpoint_slacks {} {
  set slacks [dict create]
  foreach {side corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 100] {
      dict set slacks [get_full_name [$path pin]],$side [sta::time_sta_ui [$path slack]]
    }
  }
  return $slacks
}

# largest moves at endpoints outside the fan-out of the nets that the eco changed
proc b0_report_untouched_moves {label before changed_nets} {
  set pins {}
  foreach name $changed_nets {
    set net [get_nets -quiet $name]
    if { [llength $net] } {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
  }
  set reached [dict create]
  if { [llength $pins] } {
    foreach pin [get_fanout -from $pins -endpoints_only -flat] {
      dict set reached [get_full_name $pin] 1
    }
  }
  set after [b0_endpoint_slacks]
  foreach side {max min} {
    set compared 0
    set worst 0.0
    set worst_pin ""
    dict for {key slack} $before {
      lassign [split $key ,] pin key_side
      if { $key_side ne $side || [dict exists $reached $pin] || ![dict exists $after $key] } {
        continue
      }
      incr compared
      set move [expr { [dict get $after $key] - $slack }]
      if { abs($move) > abs($worst) } {
        set worst $move
        set worst_pin $pin
      }
    }
    puts [format "b0 %s: %s slack at %d endpoints outside the changed nets' fan-out (of %d reached)\
      moved by at most %+.1f ps (%s)" $label [dict get {max setup min hold} $side] $compared \
      [dict size $reached] $worst $worst_pin]
  }
}
