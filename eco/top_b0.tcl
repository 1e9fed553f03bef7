source [file join [file dirname [info script]] b0_start.tcl]
source [file join [file dirname [info script]] top_b0_common.tcl]
b0_partition_view_derate
b0_reset_input_hold
b0_hold_register_masters
b0_report_paths a0 1
set a0_slacks [b0_endpoint_slacks]

proc buffer_port {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_R -location $location \
    -buffer_name b0_port_$name -net_name b0_port_net_$name
}

# port buffers
# Outputs that a partition drives straight get a buffer beside their pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  buffer_port $bterm
  incr port_buffers
}
puts "b0 port buffers: $port_buffers outputs driven by a partition"

# test_mode
# The flow holds test_mode low by case analysis, so the timing repairs never
# see its tree, which placement buffered for the A0 limit. It is repaired for
# the B0 limit with the case lifted.
unset_case_analysis [get_ports test_mode]

# data transitions
# The margin of 5% (95 ps) is the extracted rounds' own. It leaves a few
# routed pins over the limit (12 pins at up to 104.7 ps in the partition's
# routed B0 of partition_b0_1), which those rounds repair on the extracted
# wires. A margin of 10% repaired every net over 90 ps: on the A0 top of
# release_7, 1,255 nets of which 509 were over the limit, and 1,839 added and
# 187 resized cells in all, over the cap of 1,929; at 5% the first round
# placed 1,152 added and 100 resized cells (top_b0_margin_1).
repair_design -slew_margin 5 -cap_margin 5 -verbose
set_case_analysis 0 [get_ports test_mode]

# hold at both corners, then setup
# The hold margin of 3 ps covers the same estimate on the new hold nets.
repair_timing -hold -hold_margin 3 -verbose
b0_hold_leftovers 3 40
# Buffer removal is skipped: removing a buffer from a routed net stopped the
# top's first round with GRT-0703 (no routing segment at the pin, top_b0_1).
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# slew again on the nets that the hold buffers loaded
# The parasitics source is set to placement again first: in the A0's last
# step a repair_design after the hold and setup repairs read the global
# routes and stopped with RSZ-0074 (eco/top_b0_extracted.tcl).
est::set_parasitics_src placement
repair_design -slew_margin 5 -cap_margin 5 -verbose

b0_report_paths repaired

b0_install_touched_reroute start_cells
source [file join [file dirname [info script]] b0_finish.tcl]
b0_report_paths routed 1
b0_report_untouched_moves "first round" $a0_slacks $b0_changed_nets
puts "b0 first round: [llength $b0_changed_nets] nets changed, [dict size $touched] rerouted"
b0_report_detours [dict values $touched] 20
