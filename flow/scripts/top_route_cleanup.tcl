# markers that the routed repair's detailed route leaves at the top
# The top's routed repair of this flow put three slew buffers, one of them a
# BUFx16f with 22 loads, in the top's strip; its detailed
# route then ended with 55 markers (20 shorts, 13 metal spacing, 22 end of
# line) that its last eight passes did not reduce (top_route_12). They lay at
# eight places along nets that the repair had rerouted, for example one new
# net of 56 um on M6. Each detailed route of the routed repair is therefore
# followed by up to two clean-ups: the data nets named in the markers, and
# those of every cell within 0.5 um of a marker (481 nets for the 55
# markers, 1,033 within 1 um), lose their wires and are routed again, so that
# the router has the space around each marker free. Supply and clock nets are
# left as they are. Sourced by the top's routed-clock hook, which the routed
# repair runs before its route.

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
proc ::detailed_route {args} {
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
