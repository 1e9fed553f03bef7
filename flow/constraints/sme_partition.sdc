# sign-off names the mode, the implementation flow runs without one
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "SIGNOFF_MODE $sdc_mode is neither func nor shift"
}

# clocks
if {$sdc_mode ne "shift"} {
  create_clock -name core_clk -period 888.89 [get_ports clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# test controls
if {$sdc_mode eq "shift"} {
  # shift runs with scan enable and test mode asserted throughout
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "func"} {
  # functional operation has both test controls low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # the flow leaves scan_en free so that the scan paths are timed and get hold
  # repair, and holds test_mode low since its reset bypass is timed in shift
  set_case_analysis 0 [get_ports test_mode]
}

# electrical limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the delay-line macros have only a typical view, so they carry twice the derate
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

if {$sdc_mode eq "shift"} {

  # shift: every port on the tester's budget
  set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$core -max 4000 [all_outputs]
  set_output_delay {*}$core -min 0 [all_outputs]

} else {

  # The budgets share 888.89 ps less 27 ps of uncertainty with the top, whose
  # registers are balanced to the partition leaves. Samples arrive 400 ps after
  # the clock at the top's ports plus up to 50 ps of port buffer and channel.
  # smp_tready leaves 60 ps for the top's AND gate and port buffer ahead of the
  # top's own 400 ps. The taps go to a retiming register beside the pins, which
  # keeps 500 ps for wire, setup and skew. Configuration, reset, status and scan
  # data cross up to about 250 um of the top to or from its registers (about
  # 300 ps) and are given 400 ps.

  # sample stream, north edge
  set samples [get_ports {smp_tdata* smp_tvalid smp_tuser* smp_tlast}]
  set_input_delay {*}$core -max 450 $samples
  set_input_delay {*}$core -min 0 $samples
  set_output_delay {*}$core -max 460 [get_ports smp_tready]
  set_output_delay {*}$core -min 0 [get_ports smp_tready]

  # tap stream to the retiming register
  set taps [get_ports {tap_tdata* tap_tvalid tap_tlast tap_tuser*}]
  set_output_delay {*}$core -max 500 $taps
  set_output_delay {*}$core -min 0 $taps

  # configuration, slot start, reset and status
  set controls [get_ports {cfg_wen cfg_addr* cfg_wdata* slot_start part_id* rst_n}]
  set_input_delay {*}$core -max 400 $controls
  set_input_delay {*}$core -min 0 $controls
  set_output_delay {*}$core -max 400 [get_ports status*]
  set_output_delay {*}$core -min 0 [get_ports status*]

  # scan data
  set_input_delay {*}$core -max 400 [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max 400 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}

# scan enable in the flow
# In shift the clock runs at 10 ns and in function mode scan_en is held low,
# so a path from scan_en never has less than 10 ns in a sign-off mode. The
# flow times it over eleven core periods (9.78 ns) instead of one, and the
# hold check stays on the launch edge.
# Scan data paths (into a scan flop's SI pin or to a scan_out port) keep one
# period, as in every sign-off mode: function mode times the SI arcs whatever
# scan_en holds.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core -max 400 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # scan enable over the shift period, hold on the launch edge
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
}
