set ::routed_repair_script [file normalize [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics, the same for both corners
# Extraction runs in a session of its own on the written database, because
# extract_parasitics rewrites the wires it reads and drops the router's
# patches (68,992 in partition_route_6), which the database would then lose.
proc read_extracted {odb name} {
  set spef $::env(RESULTS_DIR)/5_4_$name.spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join [file dirname $::routed_repair_script] extract_spef.tcl] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb unrepaired
puts "routed repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# nothing to do when routing left every endpoint above the margin and the
# level has no clock edits of its own
set margin $::env(ROUTED_HOLD_MARGIN)
set clock_edits [env_var_exists_and_non_empty ROUTED_CLOCK_TCL]
if { !$clock_edits && [worst_slack -min] >= $margin } {
  puts "routed repair: hold at least $margin ps everywhere, routing kept"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# hold repair
# New buffers need free sites, so the fill comes out first and goes back in
# after routing.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set ::routed_touched_nets {}
if { $clock_edits } {
  source $::env(ROUTED_CLOCK_TCL)
}
if { [worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -setup_margin 0 -hold_margin $margin -verbose

# legalize the new cells only
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}

# touched nets lose their wires, so that the router takes them afresh
# The router otherwise routes over a net's old wires.
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } else {
    lassign [dict get $before $name] master x y
    if { $master eq [$inst getMaster] && [list $x $y] eq [$inst getLocation] } {
      continue
    }
    if { $master ne [$inst getMaster] } {
      incr resized
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::routed_touched_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "routed repair: $added cells added, $resized resized, [dict size $touched] nets rerouted"
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231), also on a
# net that the repair left alone, as the top's did in top_route_7. Every data
# net of that pin's cell then loses its wires too, and the route starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt \
  -droute_end_iter $::env(ROUTED_REPAIR_PASSES) -verbose 1]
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
      error "routed repair: no cell found for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
        continue
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "routed repair: $pin without an access point, the data nets of its cell rerouted"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
read_extracted $::env(RESULTS_DIR)/5_route.odb repaired
puts "routed repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns
