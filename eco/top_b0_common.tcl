# procedures of the top's b0 rounds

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
