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
  create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports clk]
  create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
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

# the history, report and context macros have only a typical view, so they
# carry twice the derate
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

set samples [get_ports {smp?_tdata* smp?_tvalid smp?_tuser* smp?_tlast}]
set reports [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set bus_inputs [get_ports -filter "direction == input" h*]
set bus_outputs [get_ports -filter "direction == output" h*]
set fabric_scan_in [get_ports {scan_in[8]}]
set fabric_scan_out [get_ports {scan_out[8]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$sdc_mode eq "shift"} {

  # shift: every port on the tester's budget, the fabric side on fabric_clk
  set core_inputs [get_ports -filter "direction == input" {smp* slot_strobe rpt_tready rst_n scan_en test_mode}]
  set_input_delay {*}$core -max 4000 [concat $core_inputs $core_scan_in]
  set_input_delay {*}$core -min 0 [concat $core_inputs $core_scan_in]
  set_output_delay {*}$core -max 4000 [concat [get_ports {smp?_tready}] $reports $core_scan_out]
  set_output_delay {*}$core -min 0 [concat [get_ports {smp?_tready}] $reports $core_scan_out]
  set fabric_inputs [concat $bus_inputs [get_ports fabric_rst_n] $fabric_scan_in]
  set_input_delay {*}$fabric -max 4000 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 4000 [concat $bus_outputs $fabric_scan_out]
  set_output_delay {*}$fabric -min 0 [concat $bus_outputs $fabric_scan_out]

} else {

  # sample streams, north edge
  set_input_delay {*}$core -max 400 $samples
  set_input_delay {*}$core -min 0 $samples
  set_output_delay {*}$core -max 400 [get_ports {smp?_tready}]
  set_output_delay {*}$core -min 0 [get_ports {smp?_tready}]

  # slot strobe and report stream, east edge
  set_input_delay {*}$core -max 480 [get_ports slot_strobe]
  set_input_delay {*}$core -min 0 [get_ports slot_strobe]
  set_input_delay {*}$core -max 445 [get_ports rpt_tready]
  set_input_delay {*}$core -min 0 [get_ports rpt_tready]
  set_output_delay {*}$core -max 445 $reports
  set_output_delay {*}$core -min 0 $reports

  # ahb-lite slave on fabric_clk, south edge
  set_input_delay {*}$fabric -max 1000 $bus_inputs
  set_input_delay {*}$fabric -min 0 $bus_inputs
  set_output_delay {*}$fabric -max 1000 $bus_outputs
  set_output_delay {*}$fabric -min 0 $bus_outputs

  # scan data, chain 8 on fabric_clk
  set_input_delay {*}$core -max 400 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max 400 $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out
  set_input_delay {*}$fabric -max 400 $fabric_scan_in
  set_input_delay {*}$fabric -min 0 $fabric_scan_in
  set_output_delay {*}$fabric -max 400 $fabric_scan_out
  set_output_delay {*}$fabric -min 0 $fabric_scan_out

  # asynchronous resets
  # rst_n and fabric_rst_n assert the reset synchronizers asynchronously, so
  # they have no clock and are bounded to one core period
  set_max_delay 888.89 -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}]
  # hold and removal do not apply to an asynchronous assertion. The flow keeps
  # them, because shift mode times the reset ports as ordinary inputs into the
  # synchronizers, and only the flow's hold repair can meet that removal.
  if {$sdc_mode eq "func"} {
    set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]
  }
}

# crossing registers
# Each pattern names flops by their register or output name, leaving out the
# suffix that synthesis adds. A pattern that matches nothing would widen its
# exception to every path, so it stops the constraints instead.
proc crossing_registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      error "sme.sdc: no crossing register matches $pattern"
    }
    set cells [concat $cells $found]
  }
  return $cells
}

# fabric_clk to core_clk
set fabric_launch [crossing_registers {u_ahb_slave.bus_req* u_ahb_slave.bus_write* u_ahb_slave.bus_addr*
  u_ahb_slave.bus_wdata*}]
# the request goes to a two-flop synchronizer and the address, write flag and
# write data are held while it is high, so each path is bounded to one core period
set_max_delay 888.89 -ignore_clock_latency -from $fabric_launch -to [all_registers -clock core_clk -data_pins]
# no hold check across the asynchronous boundary
set_false_path -hold -from $fabric_launch -to [all_registers -clock core_clk -data_pins]

# core_clk to fabric_clk
# The read data register takes the name of the hrdata output that it drives.
set core_capture [crossing_registers {u_ahb_slave.u_ack_sync.stage1* u_ahb_slave.u_core_reset_sync.stage1*
  u_ahb_slave.u_core_reset_catch.caught_n* u_ahb_slave.hrdata*}]
# the acknowledge and the core reset go to two-flop synchronizers, the core
# reset also to the clear of a flop that two more flops synchronize, and the
# read data is held until the acknowledge falls, so each path is bounded to one
# core period
set_max_delay 888.89 -ignore_clock_latency -from [all_registers -clock core_clk] -to $core_capture
# no hold check across the asynchronous boundary
set_false_path -hold -from [all_registers -clock core_clk] -to $core_capture

# scan enable in the flow
# In shift the clocks run at 10 ns and in function mode scan_en is held low,
# so a path from scan_en never has less than 10 ns in a sign-off mode. The
# flow times it over eleven core periods (9.78 ns) instead of one, and the
# hold check stays on the launch edge.
if {$sdc_mode eq "flow"} {
  # the flow's checks want a delay on every input; a zero delay times the
  # reset ports into their synchronizers like ordinary inputs, which only
  # tightens the flow, while the sign-off modes keep them asynchronous
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]

  set_input_delay {*}$core -max 400 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  # scan enable over the shift period, hold on the launch edge
  set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks core_clk]
  set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks core_clk]
  # scan_en is timed on core_clk, so its paths to the fabric_clk flops and
  # clock gates cross the asynchronous boundary. It is static in function mode
  # and both clocks run at 10 ns in shift mode, so the flow bounds it by the
  # shift period; the sign-off modes never read this branch.
  set_max_delay 9780 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]
  # no hold check on a static enable across the clock boundary
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks fabric_clk]

  # Scan data paths keep one period: function mode times every scan input
  # and the scan ports in a single cycle (scan_en = 0 does not disable the
  # scan flops' SI arcs, nor the partition views' scan_in arcs), and with
  # eleven periods here the flow left scan_in[1] to partition 0 at -34.1 ps
  # in func mode (top_signoff_4).
}
