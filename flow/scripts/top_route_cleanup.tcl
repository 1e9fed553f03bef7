# the routed repair's detailed route at the top
# On this machine's router, a detailed route run again on the top's routed
# database stopped on a pin without an access point (DRT-1231 on
# u_core_regs.seg_desc_b[82]/SE) even with no change made (reroute_test of
# top_route_12), and the routed repair's route, with that cell's nets taken
# out, ended with 55 markers (20 shorts, 13 metal spacing, 22 end of line)
# that its last eight passes did not reduce. Release 1.0 therefore took out
# the wires of every net but the supplies before the repair's first detailed
# route and routed the whole top again from its guides. The top's B0 rounds
# have since routed their touched nets clean, reading the router's markers
# after each pass (top_b0_8), and the repair now does the same (below); the
# route of the whole top, with up to two clean-ups of the data nets named in
# the markers and those of every cell within 0.5 um, stays as its fallback.
# Sourced by the top's routed-clock hook, which the routed repair runs before
# its route.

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

# the touched nets first
# The repair's first route takes only the nets that it changed (those of new,
# resized or moved cells, of the missed macro pins and of the clock edits),
# as the top's B0 rounds do (top_b0_8), and reads the router's markers after
# each pass. The nets that the markers name are routed again, data and
# touched clock nets alike; from the second step also the data nets of every
# cell within 1 um, then 3 um, of a marker that names a data net. Markers
# that name only clock nets that the repair left alone, or (from the second
# step) a data net together with such a clock net, are left: a detailed route
# in a new session reads markers on the clock wires of an unchanged routed
# database (route_noop_1: 198, 187 of them against the supply rails, 9
# against data wires), and sign-off counts none of them. If other markers
# remain after the last step, every signal and clock net loses its wires and
# the top is routed again from its guides with up to two clean-ups, as
# release 1.0 did for every repair.
source [file join $::env(PROJECT_ROOT) eco top_b0_common.tcl]
set ::top_route_radii {0 1 3}
set ::top_route_full 0
# passes of each touched-net route
# Release_7's second routed repair reached 2 markers in the eighth of its ten
# passes and held them through the ninth and tenth, in each of its four
# steps: an M3 wire of a data net 3 nm into, or 3 nm from, the M3 landing of a
# supply via stack on the next track. The router's later passes rip up more
# and weigh markers higher; once the markers are few they take seconds. The
# touched-net route therefore runs up to 30 passes, and the router stops at
# the first clean one.
set ::top_touched_route_passes 30

proc top_touched_route {report pass_args} {
  set ::clock_net_names $::top_cleanup_clock_nets
  set block [ord::get_db_block]
  set reference [dict create]
  dict for {name entry} $::before {
    lassign $entry master x y
    dict set reference $name [list [$master getName] [list $x $y]]
  }
  if { ![info exists ::top_route_touched] } {
    set ::top_route_touched [dict size $::touched]
  }
  set index [lsearch -exact $pass_args -droute_end_iter]
  if { $index < 0 } {
    error "routed repair: a touched-net route without a pass count"
  }
  lset pass_args [expr { $index + 1 }] $::top_touched_route_passes
  set steps [llength $::top_route_radii]
  for {set step 0} {$step <= $steps} {incr step} {
    file delete -force $report
    ::top_detailed_route_pass {*}$pass_args
    if { ![file exists $report] } {
      error "routed repair: the router wrote no marker report $report"
    }
    # each step's markers stay for reading after the run
    file copy -force $report $report.step_$step
    set markers [b0_read_markers $report]
    set bins [b0_bin_cells 5.0]
    b0_report_markers "step $step" $markers $bins $reference "routed repair markers"
    if { ![llength $markers] } {
      puts "routed repair: touched-net route clean after step $step, [dict size $::touched] nets routed\
        ($::top_route_touched touched)"
      return 1
    }
    set open {}
    set with_clock {}
    foreach marker $markers {
      set data 0
      set kept_clock 0
      set touched_clock 0
      foreach source [b0_marker_sources $marker] {
        if { ![regexp {^net:(.*)$} $source -> name] || $name in {VDD VSS} } {
          continue
        }
        if { ![dict exists $::clock_net_names $name] } {
          set data 1
        } elseif { [dict exists $::touched $name] } {
          set touched_clock 1
        } else {
          set kept_clock 1
        }
      }
      if { $touched_clock || ($data && !$kept_clock) } {
        lappend open $marker
      } elseif { $data } {
        lappend with_clock $marker
      }
    }
    if { ![llength $open] && ($step > 0 || ![llength $with_clock]) } {
      puts "routed repair: after step $step the [llength $markers] markers left are on clock wires that the\
        repair left alone, [dict size $::touched] nets routed ($::top_route_touched touched)"
      return 1
    }
    if { $step == $steps } {
      break
    }
    set radius [lindex $::top_route_radii $step]
    set nets [dict create]
    foreach marker [concat $open $with_clock] {
      foreach source [b0_marker_sources $marker] {
        if { [regexp {^net:(.*)$} $source -> name] } {
          set net [$block findNet $name]
          if { $net ne "NULL" && ![$net isSpecial] &&
               (![dict exists $::clock_net_names $name] || [dict exists $::touched $name]) } {
            dict set nets $name $net
          }
        }
      }
    }
    if { $step > 0 } {
      foreach marker $open {
        lassign $marker type layer x0 y0 x1 y1
        foreach inst [b0_cells_near $bins 5.0 $x0 $y0 $x1 $y1 $radius] {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { [top_cleanup_net $net] && [[$iterm getMTerm] getName] ne "CLK" } {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
    set count 0
    dict for {name net} $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::touched $name $net
      incr count
    }
    puts "routed repair step $step: $count nets in the markers' way\
      [expr { $step > 0 ? "(cells within $radius um)" : "(named by the markers)" }] taken out"
    if { $count == 0 && $step > 0 } {
      break
    }
  }
  return 0
}

# rounds on the extracted wires
# The repair's edits are timed on estimated wires for the nets that they
# change, and its route takes up wires of nets that it did not change. In
# release_7's third routed repair, the route of the 1,900 touched nets ended
# clean, and the extracted wires then read hold at -45.8 ps at the fast
# corner (158 endpoints, scan inputs of the result table for the most part)
# and 71 clock pins over 60 ps at slow. The worst leaf, which the repair had
# not changed, had been taken up by the route and came back with 180 um of
# wire where it had 112, and the copies of leaf buffers drove 50 to 154 um.
# After a clean touched-net route the database is therefore extracted, and
# while setup is under 0, hold under 2 ps, a clock pin over 60 ps or a clock
# buffer or gate input over 76 ps at slow, up to three more rounds mend those
# inputs and split those clock pins' leaves, repair design, setup and
# hold on the extracted wires, and route the nets that they touched. The
# result of the last round is extracted and reported too. Two rounds left
# release_7's fourth routed repair at -5.47 ps of setup and -5.87 ps of hold,
# which only a scratch extraction showed (release_7_top_repair_4).
set ::top_extracted_rounds 3
proc top_extracted_rounds {report pass_args} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $::top_extracted_rounds + 1} {incr round} {
    set odb $::env(RESULTS_DIR)/5_4_round_$round.odb
    write_db $odb
    # Timing is brought up to date before the extraction is read, so that a
    # net left to be estimated by an earlier edit cannot take that estimate
    # over the parasitics just read: each round is judged on the extracted
    # wires alone, as the stage's own report after the rounds is.
    worst_slack -max
    read_extracted $odb round_$round
    set over [top_clock_pins_over 60.0]
    set path_over [top_clock_path_over $::top_clock_path_limit]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    est::set_parasitics_src placement
    puts [format "routed repair round %d on the extracted wires: setup %.2f ps, hold %.2f ps,\
      %d clock pins over 60 ps and clock-path inputs over %.1f ps on %d nets at slow" $round $setup $hold \
      [llength $over] $::top_clock_path_limit [llength $path_over]]
    if { $setup >= 0 && $hold >= 2.0 && ![llength $over] && ![llength $path_over] } {
      return
    }
    if { $round > $::top_extracted_rounds } {
      puts "routed repair: the extracted rounds end unmet after $::top_extracted_rounds rounds"
      return
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    global_route -start_incremental
    set ::routed_touched_nets {}
    if { [llength $path_over] } {
      lassign [top_clock_path_repair $::top_clock_path_limit] copies repeaters
      puts "routed repair round $round: $copies tree buffer copies, $repeaters repeaters"
    }
    if { [llength $over] } {
      puts "routed repair round $round: [top_slew_split 55.0 1] leaf buffer copies"
    }
    repair_design -slew_margin 5 -cap_margin 5 -verbose
    if { [worst_slack -max] < 5 } {
      repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -verbose
    }
    repair_timing -hold -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
    legalize_changed $before
    set ::touched [dict create]
    set added 0
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $before $name] } {
        lassign [dict get $before $name] master x y
        if { $master eq [$inst getMaster] && [list $x $y] eq [$inst getLocation] } {
          continue
        }
        incr changed
      } else {
        incr added
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set ::touched [$net getName] $net
        }
      }
    }
    foreach net $::routed_touched_nets {
      dict set ::touched [$net getName] $net
    }
    dict for {name net} $::touched {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "routed repair round $round: $added cells added, $changed resized or moved,\
      [dict size $::touched] nets rerouted"
    global_route -end_incremental
    set ::before $before
    unset -nocomplain ::top_route_touched
    if { ![top_touched_route $report $pass_args] } {
      error "routed repair round $round: markers remain after the touched-net route"
    }
  }
}

rename ::detailed_route ::top_detailed_route_pass
proc ::detailed_route {args} {
  set index [lsearch -exact $args -output_drc]
  if { $index < 0 } {
    error "routed repair: a detailed route without a marker report"
  }
  set report [lindex $args [expr { $index + 1 }]]
  if { !$::top_route_full } {
    if { [top_touched_route $report $args] } {
      top_extracted_rounds $report $args
      return
    }
    set ::top_route_full 1
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "routed repair: markers remain after the touched-net route; the wires of all $count signal and clock\
      nets taken out, to be routed again from their guides"
  }
  ::top_detailed_route_pass {*}$args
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
# The setup repair removes no buffer on the routed database. A buffer that
# repair_timing takes out joins two nets whose global routes no longer meet
# at the pin, and the incremental global route then stopped with GRT-0703
# ("No segment was found in the routing that connects to the pin position")
# two iterations after the first removal (rebuild_3, whose routed top started
# the repair at -15.2 ps).
rename ::repair_timing ::top_repair_timing_pass
proc ::repair_timing {args} {
  if { [lsearch -exact $args -setup] >= 0 } {
    set index [lsearch -exact $args -setup_margin]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] 10
    }
    lappend args -skip_buffer_removal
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
