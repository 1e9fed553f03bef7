# report output stage beside the report pins
# rpt_tready reaches only the output stage (out_valid, skid_valid and the
# enables of the 64 output registers), and its input budget leaves about
# 420 ps at SS for that logic and its wires. Global placement drew 11 gates
# of the stage 60 to 135 um west, toward the buffer's state registers that
# also feed them, and the tready path then missed setup by 27.0 ps after the
# global-route repair and by 15.2 ps after routing (rebuild_3; rebuild_2,
# placed in another order, had +1.4 ps). With those gates moved back alone,
# the path ran on to skid_valid, which placement had also left west of the
# stage, through six wire buffers (+7.3 ps at placement). Every cell of the
# tready fan-out cone, registers included, that lies more than 40 um from the
# median place of the cone's registers is therefore moved there ahead of the
# scan stitch and of legalization. The state registers' paths to the stage
# start and end on registers and have the whole cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_registers {}
set stage_gates {}
foreach cell [get_fanout -from [get_ports rpt_tready] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { $inst eq "NULL" } {
    continue
  }
  if { [[$inst getMaster] isSequential] } {
    lappend stage_registers $inst
  } else {
    lappend stage_gates $inst
  }
}
if { [llength $stage_registers] != 66 } {
  error "report stage: [llength $stage_registers] registers behind rpt_tready, 66 expected"
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}
set centre_x [median [lmap inst $stage_registers {lindex [$inst getLocation] 0}]]
set centre_y [median [lmap inst $stage_registers {lindex [$inst getLocation] 1}]]

set moved 0
set stage_cells [concat $stage_registers $stage_gates]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage_cells] {
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) }]
  if { $distance > 40.0 } {
    $inst setLocation $centre_x $centre_y
    puts [format "report stage: %s moved %.1f um to the output stage" [$inst getName] $distance]
    incr moved
  }
}
puts [format "report stage: %d of %d cells moved to the registers' median place (%.1f, %.1f) um" $moved \
  [llength $stage_cells] [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }]]
