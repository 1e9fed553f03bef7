# report output stage beside the report pins
# rpt_tready reaches only the output stage (out_valid, skid_valid and the
# enables of the 64 output registers), and its input budget leaves about
# 420 ps at SS for that logic and its wires. Global placement drew 11 gates
# of the stage 60 to 135 um west, toward the buffer's state registers that
# also feed them, and the tready path then missed setup by 27.0 ps after the
# global-route repair and by 15.2 ps after routing (rebuild_3; rebuild_2,
# placed in another order, had +1.4 ps). Each gate of the tready fan-out cone
# that lies more than 40 um from the centre of the cone's registers is moved
# to that centre ahead of legalization. The state registers' paths to those
# gates start and end on registers and have the whole cycle.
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

set sum_x 0.0
set sum_y 0.0
foreach inst $stage_registers {
  lassign [$inst getLocation] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set centre_x [expr { round($sum_x / [llength $stage_registers]) }]
set centre_y [expr { round($sum_y / [llength $stage_registers]) }]

set moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage_gates] {
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) }]
  if { $distance > 40.0 } {
    $inst setLocation $centre_x $centre_y
    puts [format "report stage: %s moved %.1f um to the output registers" [$inst getName] $distance]
    incr moved
  }
}
puts [format "report stage: %d of %d gates moved, registers centred at (%.1f, %.1f) um" $moved \
  [llength $stage_gates] [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }]]
