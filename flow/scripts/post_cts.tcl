# clock port buffer
# The constraints drive the clk pin with a BUFx2, which cannot drive the wire
# to the tree's roots at the partition's centre within the constraints' 80 ps
# on clock paths. One buffer beside the pin takes every load of the pin's
# net, so that the pin drives one input a few um away and the buffer drives
# the wire to the roots. Its delay is the same for every sink.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set core_area [$block getCoreArea]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y [expr { max([$port_box yMax], [$core_area yMin]) / double($dbu) + 0.3 }]
estimate_parasitics -placement
# insert_buffer puts the buffer at the driver: the port moves to a new net
# into the buffer, and the buffer drives the port's old net and its loads.
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$port_net getName] \
  -location [list $port_x $port_y] -buffer_name clkbuf_port_clk -net_name clknet_port_clk
set port_iterms [[$clock_port getNet] getITerms]
if { [llength $port_iterms] != 1 || [[lindex $port_iterms 0] getInst] eq "NULL" } {
  error "partition clock tree: the clk port does not drive one port buffer alone"
}
set port_buffer [[lindex $port_iterms 0] getInst]
if { [[$port_buffer findITerm Y] getNet] ne $port_net } {
  error "partition clock tree: the port buffer does not drive the tree"
}
[$clock_port getNet] setSigType CLOCK
detailed_placement
puts [format "partition clock tree: port buffer %s at (%.2f, %.2f)" [$port_buffer getName] \
  {*}[lmap v [$port_buffer getLocation] {expr { $v / double($dbu) }}]]

# constraints again with the tree in place
# The port budgets count from the mean clock arrival, which the SDC reads from
# the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# register-file port clock gates on the register tree
# Each gate goes on the register-tree net whose arrival, with the gate's own
# delay, comes nearest the median register latency, less 0.5 ps for each um
# of added wire. The gate delay is measured on a first choice.
set latencies {}
foreach pin [all_registers -clock_pins] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]
set median [lindex $latencies [expr { [llength $latencies] / 2 }]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [string match clknet_*clk_regs [$net getName]] } {
    set driver [$net getFirstOutput]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend tree_nets [list $net $arrival {*}[[$driver getInst] getLocation]]
  }
}
if { ![llength $tree_nets] } {
  error "no register-tree nets found after the clock tree"
}
foreach pass {first final} {
  foreach pair $::macro_clock_gates {
    lassign $pair gate
    set gate_delay 60.0
    if { $pass eq "final" } {
      set gate_delay [expr { [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] -
        [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] }]
      [$gate findITerm CLK] disconnect
    }
    lassign [$gate getLocation] x y
    set best {}
    set best_cost 1e9
    foreach candidate $tree_nets {
      lassign $candidate net arrival net_x net_y
      set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($dbu) }]
      set cost [expr { abs($arrival + $gate_delay - $median) + 0.5 * $distance }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $net
      }
    }
    [$gate findITerm CLK] connect $best
    if { $pass eq "final" } {
      puts [format "partition clock tree: %s on %s, gate delay %.1f ps" [$gate getName] [$best getName] $gate_delay]
    }
  }
  estimate_parasitics -placement
}
puts [format "partition clock tree: median register latency %.1f ps" $median]
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if { [string match *clk [[$iterm getMTerm] getName]] } {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "partition clock tree: %s latency %.1f ps slew %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
  }
}

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# setup and hold, at the tree's own margin
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# double spacing on the trunk
# The trunk keeps the default width. With a double width the router joined
# each pin with a default-width wire, and on M5, where the layer may not jog,
# every such step was a rectangle-only marker and an M5.AUX.3 fault: 18 markers
# and 5 faults at six trunk joints and the clk pin in partition_route_5 and
# partition_signoff_1. The leaf nets keep the default rule to save tracks
# near the flops, and so do the small trees behind the clock gates: with the
# rule on them, the 64 gated entry trees of the PUCCH buffer crowded one 20 um
# square (run partition_route_2).
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set trunk_nets 0
set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
proc on_ungated_trunk {net port_net} {
  while { $net ne $port_net } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 1
}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" && $net ne $clock_port_net } {
    continue
  }
  if { ![on_ungated_trunk $net $clock_port_net] } {
    continue
  }
  set loads 0
  set buffer_loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        incr buffer_loads
      }
    }
  }
  if { $loads > 0 && $loads == $buffer_loads } {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "partition clock tree: double spacing on $trunk_nets trunk nets"

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
