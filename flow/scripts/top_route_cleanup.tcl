# the routed repair's detailed route at the top
# On this machine's router, a detailed route run again on the top's routed
# database stops on a pin without an access point (DRT-1231 on
# u_core_regs.seg_desc_b[82]/SE) even with no change made (reroute_test of
# top_route_12), and the routed repair's route, with that cell's nets taken
# out, ended with 55 markers (20 shorts, 13 metal spacing, 22 end of line)
# that its last eight passes did not reduce. A clean-up that routed the 481
# data nets in and around the markers again came back to the same 55. The
# main route from the global route had none. The routed repair therefore
# takes out the wires of every net but the supplies before its first
# detailed route, and the router routes the whole top again from the guides
# of the global route and of the repair's incremental global route, as the
# main route did. Markers left after that get up to two clean-ups: the data
# nets named in them, and those of every cell within 0.5 um, are routed
# again. Sourced by the top's routed-clock hook, which the routed repair runs
# before its route.

# markers of a router report: a list of {nets layer x1 y1 x2 y2}
proc top_route_markers {report} {
  if { ![file exists $report] } {
    error "routed repair: no marker report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  foreach {all srcs x1 y1 x2 y2 layer} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets {}
    foreach source $srcs {
      if { [string match net:* $source] } {
        lappend nets [string range $source 4 end]
      }
    }
    lappend markers [list $nets $layer $x1 $y1 $x2 $y2]
  }
  set count [regexp -all {violation type:} $text]
  if { $count != [llength $markers] } {
    error "routed repair: read [llength $markers] of $count markers in $report"
  }
  return $markers
}

proc top_cleanup_net {net} {
  return [expr { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"
    && ![dict exists $::top_cleanup_clock_nets [$net getName]] }]
}

# data nets named in the markers or on a cell within reach of one
proc top_marker_nets {markers reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker names layer x1 y1 x2 y2
    foreach name $names {
      set net [$block findNet $name]
      if { [top_cleanup_net $net] } {
        dict set nets $name $net
      }
    }
    lappend boxes [list [expr { int(($x1 - $reach) * $dbu) }] [expr { int(($y1 - $reach) * $dbu) }] \
      [expr { int(($x2 + $reach) * $dbu) }] [expr { int(($y2 + $reach) * $dbu) }]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area ax1 ay1 ax2 ay2
      if { [$box xMax] >= $ax1 && [$box xMin] <= $ax2 && [$box yMax] >= $ay1 && [$box yMin] <= $ay2 } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { [top_cleanup_net $net] && [[$iterm getMTerm] getName] ne "CLK" } {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

# clock nets by timing, since not every net of the tree is marked CLOCK
set ::top_cleanup_clock_nets [dict create]
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [sta::is_clock $pin] } {
      dict set ::top_cleanup_clock_nets [[sta::sta_to_db_net $net] getName] 1
      break
    }
  }
}

rename ::detailed_route ::top_detailed_route_pass
set ::top_route_calls 0
proc ::detailed_route {args} {
  incr ::top_route_calls
  if { $::top_route_calls == 1 } {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "routed repair: the wires of all $count signal and clock nets taken out, to be routed again from their guides"
  }
  ::top_detailed_route_pass {*}$args
  set index [lsearch -exact $args -output_drc]
  if { $index < 0 } {
    return
  }
  set report [lindex $args [expr { $index + 1 }]]
  for {set cleanup 1} {$cleanup <= 2} {incr cleanup} {
    set markers [top_route_markers $report]
    if { ![llength $markers] } {
      break
    }
    set nets [top_marker_nets $markers 0.5]
    puts "routed repair: [llength $markers] markers left, [dict size $nets] data nets around them routed again\
      (clean-up $cleanup)"
    file copy -force $report $report.before_cleanup_$cleanup
    dict for {name net} $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    ::top_detailed_route_pass {*}$args
  }
  puts "routed repair: [llength [top_route_markers $report]] markers after the route"
}

# margins for a route of the whole top
# The routed repair's margins (5% on slew, 5 ps on setup) were set for a
# route of the touched nets alone. The route of the whole top moved setup by
# 5.6 ps (top_route_13), and sign-off then read setup -3.6 ps on the
# rpt_tready port path and 163 ps at the input of a hold buffer 21 um from the
# scan flop that drives it (top_signoff_9). At the top, repair_design
# therefore keeps 10% on slew and capacitance and the setup repair 10 ps, and
# the nets left over 90% of the slew limit, such as those of scan flops that
# repair_design may not resize, get the buffer beside their driver that the
# routed repair gives the nets over the limit.
set ::top_slew_limit 150
rename ::repair_design ::top_repair_design_pass
proc ::repair_design {args} {
  foreach option {-slew_margin -cap_margin} {
    set index [lsearch -exact $args $option]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] 10
    }
  }
  ::top_repair_design_pass {*}$args
}
rename ::repair_timing ::top_repair_timing_pass
proc ::repair_timing {args} {
  if { [lsearch -exact $args -setup] >= 0 } {
    set index [lsearch -exact $args -setup_margin]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] 10
    }
  }
  ::top_repair_timing_pass {*}$args
}
rename ::report_check_types ::top_report_check_types_pass
proc ::report_check_types {args} {
  if { [lsearch -exact $args -max_slew] < 0 || [lsearch -exact $args -violators] < 0 } {
    return [::top_report_check_types_pass {*}$args]
  }
  set_max_transition [expr { 0.9 * $::top_slew_limit }] [current_design]
  set failed [catch { ::top_report_check_types_pass {*}$args } message]
  set_max_transition $::top_slew_limit [current_design]
  if { $failed } {
    error $message
  }
  return $message
}
