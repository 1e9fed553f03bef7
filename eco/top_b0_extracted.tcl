# the top's rounds on the extracted routing
# They are the partition's rounds with buffer removal left out of the setup
# repair: removing a buffer from a routed net stopped the top's first round
# with GRT-0703 (no routing segment at the pin, top_b0_1). The shared script
# stays as the partition's B0 ran it (partition_b0_4).
#
# Endpoints that the hold repair leaves under its margin get a buffer
# of their own in front of them (b0_hold_leftovers), and each round reports
# its worst paths after routing.
source [file join [file dirname [info script]] top_b0_common.tcl]
# The constraints are read inside the shared script, so the partitions' view
# derate follows each read of them.
rename read_sdc b0_read_sdc_alone
proc read_sdc {args} {
  uplevel 1 [list b0_read_sdc_alone {*}$args]
  b0_partition_view_derate
  b0_reset_input_hold
}
#
# Each round routes every data net again (b0_install_data_reroute), which
# moves slack at unchanged endpoints too: round 1 of top_b0_4 read hold
# +1.5 ps and setup +0.2 ps placed, and -0.6 ps and -4.0 ps routed. Repaired
# to 3 ps, the three rounds of top_b0_6 read hold at FF 3.1, (3.0) and 3.5 ps
# placed and -1.3, -1.4 and -0.4 ps routed, moves of up to 4.4 ps, and setup
# at SS 6.5, 4.5 and 9.1 ps placed and -5.7, -1.4 and +5.5 ps routed, moves of
# 3.6 to 12.2 ps, the largest in the first round. Its last round ended with one
# macro address pin at -0.4 ps of hold. The top's rounds therefore repair
# hold to 6 ps, over the largest move seen, and setup to 8 ps, over the moves
# of the later rounds.
rename repair_timing b0_repair_timing
proc repair_timing {args} {
  if { [lsearch -exact $args -setup] >= 0 } {
    if { [lsearch -exact $args -skip_buffer_removal] < 0 } {
      lappend args -skip_buffer_removal
    }
    set index [lsearch -exact $args -setup_margin]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] 8
    }
  }
  if { [lsearch -exact $args -hold] >= 0 } {
    set index [lsearch -exact $args -hold_margin]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] 6
    }
  }
  # the registers keep their masters, as in the first round
  b0_hold_register_masters
  b0_repair_timing {*}$args
  if { [lsearch -exact $args -hold] >= 0 } {
    b0_hold_leftovers 6 40
  }
}
# The parasitics source is set to placement again before each repair_design.
# In the shared script's order the second repair_design of a round stopped
# with RSZ-0074 ("failed to build tree from global routes") on a net that a
# hold buffer had split, whose global route reached 1 of its 7 pins, so a step
# between the two calls leaves the source on the global routes; which step
# does was not traced. Seen in run top_fix_test_1, the A0's last step
# (flow/scripts/top_routed_fix.tcl) on release_9's A0; with the source set
# again here, the round went on.
rename repair_design b0_repair_design
proc repair_design {args} {
  b0_hold_register_masters
  est::set_parasitics_src placement
  b0_repair_design {*}$args
}
proc b0_round_report {round} {
  b0_report_paths "round $round routed" 1
}
b0_install_touched_reroute round_cells
source [file join [file dirname [info script]] b0_extracted.tcl]
