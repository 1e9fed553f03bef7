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

# macro pins that the router left unconnected
# The router reports no violation for them: eight write-data pins of one
# history memory in the top_route_8 trial, found by sign-off's LVS. Their
# nets routed again missed seven of the eight, so each such pin gets a buffer
# beside it, and the router then joins the pin by a short wire from the
# buffer and the buffer's input from anywhere above.
proc macro_pin_opens {odb} {
  set list $::env(RESULTS_DIR)/5_4_opens.txt
  exec $::env(OPENROAD_EXE) -python -exit -no_splash \
    [file join [file dirname $::routed_repair_script] macro_pin_opens.py] --odb $odb --out $list >@ stdout 2>@ stderr
  set file [open $list]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  return $pins
}
set open_pins [macro_pin_opens $::env(RESULTS_DIR)/5_3_fillcell.odb]
puts "routed repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# nothing to do when routing left every endpoint above the margin and the
# level has no clock edits of its own
set margin $::env(ROUTED_HOLD_MARGIN)
set clock_edits [env_var_exists_and_non_empty ROUTED_CLOCK_TCL]
if { !$clock_edits && ![llength $open_pins] && [worst_slack -min] >= $margin } {
  puts "routed repair: hold at least $margin ps everywhere, routing kept"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# repairs on the routed database
# New buffers need free sites, so the fill comes out first and goes back in
# after routing.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set ::routed_touched_nets {}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $open_pins {
  # split, not lassign: instance names hold escaped brackets
  lassign [split $entry " "] inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]

  # beside the pin, 1.5 um outside the macro edge nearest to it
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set edges [list \
    [list [expr {$x - [$macro_box xMin] / double($dbu)}] [expr {[$macro_box xMin] / double($dbu) - 1.5}] $y] \
    [list [expr {[$macro_box xMax] / double($dbu) - $x}] [expr {[$macro_box xMax] / double($dbu) + 1.5}] $y] \
    [list [expr {$y - [$macro_box yMin] / double($dbu)}] $x [expr {[$macro_box yMin] / double($dbu) - 1.5}]] \
    [list [expr {[$macro_box yMax] / double($dbu) - $y}] $x [expr {[$macro_box yMax] / double($dbu) + 1.5}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance buffer_x buffer_y

  set pin [get_pins [string cat $inst_name / $pin_name]]
  if { [llength $pin] != 1 } {
    error "routed repair: macro pin $inst_name/$pin_name not found"
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -load_pins $pin \
    -location [list $buffer_x $buffer_y] -buffer_name macro_pin_buffer -net_name macro_pin_net
  lappend ::routed_touched_nets $net
  incr index
}
puts "routed repair: $index missed macro pins buffered"

# Unchanged nets keep their extracted parasitics, and the nets that a repair
# changes are estimated.
est::set_parasitics_src placement
if { $clock_edits } {
  source $::env(ROUTED_CLOCK_TCL)
}

# data transitions on the extracted wires
# Placement repairs the top's nets to 97.5 ps, and 22 pins of one net with 36
# loads still came out at up to 159.2 ps after routing (top_signoff_4).
repair_design -slew_margin 5 -cap_margin 5 -verbose
# Setup keeps a margin of 5 ps for the routing of the changed nets: the
# buffers on missed macro pins of the top_route_8 trial came out at -0.53 ps
# after routing with none.
set setup_margin 5
if { [worst_slack -max] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -setup_margin 0 -hold_margin $margin -verbose

# legalize the new and resized cells only
proc legalize_changed {before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
         && [$inst getPlacementStatus] ne "LOCKED" } {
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
}
legalize_changed $before

# slew again, on the nets that hold buffers loaded and where legalization
# moved them: a hold buffer set 21 um from its flop left 162.4 ps on its input
# (top_signoff_5)
repair_design -slew_margin 5 -cap_margin 5 -verbose

# nets still over the limit get a buffer beside their driver
# repair_design may not resize a scan flop (dont_use) and left the flop that
# drives that hold buffer as it was.
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { [llength $pin] != 1 } {
        error "routed repair: slew violator $pin_name not found"
      }
      dict set nets [[sta::sta_to_db_pin $pin] getNet] 1
    }
  }
  return [dict keys $nets]
}
set dbu [$block getDbUnitsPerMicron]
foreach net [slew_violator_nets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    }
  }
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name slew_buffer -net_name slew_net
  puts "routed repair: [$net getName] buffered beside its driver [[$driver getInst] getName]"
}
legalize_changed $before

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
set open_pins [macro_pin_opens $::env(RESULTS_DIR)/5_route.odb]
if { [llength $open_pins] } {
  puts "routed repair: [llength $open_pins] macro pins still unconnected"
}
read_extracted $::env(RESULTS_DIR)/5_route.odb repaired
puts "routed repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns
if { [worst_slack -max] < 0 || [worst_slack -min] < 0 } {
  puts [format "routed repair: unmet after the stage, setup %.2f ps, hold %.2f ps" \
    [worst_slack -max] [worst_slack -min]]
}

# a level's last step, in a session of its own
# It reads the database just written as a new session does, and its result
# stands as the stage's database. The session above keeps the database as it
# was before that step, so it writes nothing more.
if { [env_var_exists_and_non_empty ROUTED_FIX_TCL] } {
  set fix_dir $::env(RESULTS_DIR)/routed_fix
  file delete -force $fix_dir
  file mkdir $fix_dir
  set saved [list $::env(RESULTS_DIR) $::env(REPORTS_DIR)]
  set ::env(ROUTED_FIX_ODB) $::env(RESULTS_DIR)/5_route.odb
  set ::env(RESULTS_DIR) $fix_dir
  set ::env(REPORTS_DIR) $fix_dir
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(ROUTED_FIX_TCL) >@ stdout 2>@ stderr
  lassign $saved ::env(RESULTS_DIR) ::env(REPORTS_DIR)
  if { ![file exists $fix_dir/6_1_fill.odb] } {
    error "routed repair: the last step wrote no database"
  }
  file copy -force $fix_dir/6_1_fill.odb $::env(RESULTS_DIR)/5_route.odb
  puts "routed repair: the last step's database stands as 5_route.odb"
}
