source $::env(SCRIPTS_DIR)/util.tcl
foreach id {1111 1140 1212} {
  suppress_message STA $id
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of a written database, for both corners
# Extraction runs in a session of its own, because extract_parasitics rewrites
# the wires it reads and drops the router's patches. This session never
# extracts, so the database it writes keeps its routing.
proc read_extracted {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/scripts/extract_spef.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# changes against the a0 database, over every round of the eco
proc count_changes {} {
  set added 0
  set resized 0
  set moved 0
  set cells [placed_cells $::block]
  dict for {name cell} $cells {
    if { ![dict exists $::a0_cells $name] } {
      incr added
      continue
    }
    lassign [dict get $::a0_cells $name] master location
    if { $master ne [lindex $cell 0] } {
      incr resized
    }
    if { $location ne [lindex $cell 1] } {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $::a0_cells] {
    if { ![dict exists $cells $name] } {
      incr removed
    }
  }
  return [list $added $resized $moved $removed]
}

proc report_round {label} {
  foreach corner $::env(CORNERS) {
    # sorted by slack, or the first path is the first group's and not the worst
    set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1 \
      -sort_by_slack] 0] slack]]
    set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 \
      -sort_by_slack] 0] slack]]
    set failing [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts [format "b0 %s: setup %.1f ps, hold %.1f ps at %s, %d hold endpoints under 0" \
      $label $setup $hold $corner [llength $failing]]
  }
  puts [format "b0 %s: %d pins over the slew limit, worst slack %.1f ps" $label \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
  lassign [count_changes] added resized moved removed
  puts "b0 $label: $added added, $resized resized, $moved moved, $removed removed against a0,\
    [expr { $added + $resized }] of $::cell_limit"
}

# a0 cells and the cap
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(ECO_A0_ODB)
set a0_cells [placed_cells [[$a0_db getChip] getBlock]]
odb::dbDatabase_destroy $a0_db
set cell_limit [expr { int(0.03 * [dict size $a0_cells]) }]
puts "b0 a0: [dict size $a0_cells] instances, cap $cell_limit added or resized"

# clock tree held as built
# Registers, macros and clock gates stay free, as in the first round, because
# a buffer in front of a dont_touch pin is refused (RSZ-3006).
set clock_nets {}
set clock_pins {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  foreach pin $pins {
    if { [sta::is_clock $pin] } {
      lappend clock_nets $net
      lappend clock_pins {*}$pins
      break
    }
  }
}
set clock_cells {}
foreach cell [get_cells -of_objects $clock_pins] {
  lappend clock_cells [[sta::sta_to_db_inst $cell] getName]
}
set clock_buffers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $clock_nets -filter "direction == output"] \
  -filter "is_buffer || is_inverter"]
set_dont_touch $clock_nets
set_dont_touch $clock_buffers
set clock_net_names [dict create]
foreach net $clock_nets {
  dict set clock_net_names [[sta::sta_to_db_net $net] getName] 1
}
puts "b0 clock tree: [llength $clock_nets] nets, [llength $clock_buffers] buffers held, [llength $clock_cells] cells checked"

# first round's routing, extracted
read_extracted $::env(ECO_ODB) $::env(RESULTS_DIR)/6_0_extracted_0.spef
report_round extracted

source $::env(FASTROUTE_TCL)
est::set_parasitics_src placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

for {set round 1} {$round <= 3} {incr round} {
  if { [sta::max_slew_violation_count] == 0 && [worst_slack -min] >= 0 && [worst_slack -max] >= 0 } {
    break
  }
  set round_cells [placed_cells $block]
  set round_nets [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set round_nets [$net getName] [net_pins $net]
    }
  }

  # Each round's repairs estimate the nets they change from their Steiner
  # trees. The top's second round stopped with RSZ-0074 (top_b0_2), which the
  # rebuffer raises only when it builds a net's tree from global routes, that
  # is with the parasitics source off placement. The previous round's global
  # and detailed routing and read_spef ran between the setting above and that
  # round, so the source is set again at the start of every round.
  est::set_parasitics_src placement
  remove_fillers
  global_route -start_incremental

  # data transitions on the extracted wires
  # Only the nets that a repair changes are estimated, so the margin of 5%
  # (95 ps) covers their Steiner estimate alone. It selects the few nets whose
  # extracted slew is near the limit instead of every net within 10%.
  repair_design -slew_margin 5 -cap_margin 5 -verbose

  # hold, setup and the nets that hold buffers loaded
  # Hold is mended to 1 ps only, since the unchanged paths are timed on their
  # routed wires and only a new hold net carries an estimate.
  repair_timing -hold -hold_margin 1 -verbose
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
  repair_design -slew_margin 5 -cap_margin 5 -verbose

  # legalize new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $round_cells $name] && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets to reroute
  set touched [dict create]
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $round_cells $name] } {
      incr added
      continue
    }
    lassign [dict get $round_cells $name] start_master start_location
    if { $start_master eq [$master getName] && $start_location eq [$inst getLocation] } {
      continue
    }
    if { $start_master ne [$master getName] } {
      incr resized
    } else {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $round_nets $name] || [dict get $round_nets $name] ne [net_pins $net] } {
      dict set touched $name $net
    }
  }
  puts "b0 round $round: $added added, $resized resized, $moved moved, [dict size $touched] nets to reroute"
  report_round "round $round placed"

  # cap and clock tree
  lassign [count_changes] total_added total_resized
  if { $total_added + $total_resized > $cell_limit } {
    error "b0: $total_added added and $total_resized resized cells exceed the cap of $cell_limit"
  }
  foreach name $clock_cells {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [dict get $round_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      error "b0: clock cell $name was changed or moved"
    }
  }
  foreach name [dict keys $clock_net_names] {
    if { [dict exists $touched $name] } {
      error "b0: clock net $name would be rerouted"
    }
  }

  # reroute the touched nets
  # Their old wires go first, because the router keeps any wire it finds and
  # routes over it.
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # detailed route
  # The router can stop on a pin without an access point (DRT-1231), also on
  # a net that the round left alone. Every data net of that pin's cell then
  # loses its wires too, and the route starts again.
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_extracted_${round}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set stops [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { $attempt == 6 || ![llength $stops] } {
      error $message
    }
    foreach {line pin} $stops {
      set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
      if { $inst eq "NULL" } {
        error "b0: no cell found for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [dict exists $clock_net_names [$net getName]] } {
          continue
        }
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
      }
      puts "b0 round $round: $pin without an access point, the data nets of its cell rerouted"
    }
  }
  puts "b0 round $round: [dict size $touched] nets rerouted in $attempt attempts"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  read_extracted $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_0_extracted_$round.spef
  report_round "round $round routed"
  # a level's own report after each round, where its script defines one
  if { [llength [info procs b0_round_report]] } {
    b0_round_report $round
  }
}

# no round needed, the first round's database stands
if { $round == 1 } {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "b0 extracted: [expr { $round - 1 }] rounds, [sta::max_slew_violation_count] pins over the slew limit"
