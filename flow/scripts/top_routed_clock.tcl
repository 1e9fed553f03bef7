# port groups at the registers' mean clock arrival, on the extracted routing
# The tree step sets each port group's delay chain on wires estimated as M5,
# which route faster than that estimate, the more so on a long branch. The
# sample-ready registers at the far end of the port branch came out 59.2 ps
# before the mean at SS, against a bound of 44.4 ps (top_signoff_3). Each
# group's chain is set again here, one delay buffer at a time, while its
# farthest register comes nearer the mean at both corners. Unchanged nets keep
# their extracted parasitics and new ones are estimated.
#
# Only groups more than 25 ps off the mean are moved, and only until they are
# within it. Each move costs setup on one side of the registers, and a move
# to the mean itself took the report registers' input paths to -6 ps
# (top_route_8 trial), where sign-off allows 44.4 ps.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc corner_arrival {pin_name corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if { ![regexp {core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "routed clock: no rising core_clk arrival at $pin_name at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# the largest distance of the registers from the mean, and the mean signed one
proc port_offset {pin_names means} {
  set worst 0.0
  set sum 0.0
  set count 0
  foreach pin_name $pin_names {
    dict for {corner mean} $means {
      set offset [expr {[corner_arrival $pin_name $corner] - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      set sum [expr {$sum + $offset}]
      incr count
    }
  }
  return [list $worst [expr {$sum / $count}]]
}

proc leaf_input_net {leaf} {
  return [[$leaf findITerm A] getNet]
}

proc add_delay {leaf} {
  global dbu
  set box [$leaf getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [[leaf_input_net $leaf] getName] \
    -load_pins [get_pins [$leaf getName]/A] -location [list $x $y] \
    -buffer_name clkbuf_port_late -net_name clknet_port_late
  set net [leaf_input_net $leaf]
  $net setSigType CLOCK
  return [[$net getFirstOutput] getInst]
}

# takes the delay buffer in front of the leaf out again, the leaf back on its
# input net, which then needs new wires
proc drop_delay {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  lappend ::routed_touched_nets $input_net
}

# port registers by the leaf buffer that clocks them
set leaves {}
set port_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast smp*_tready}]
foreach pin [get_fanin -to $port_outputs -flat -startpoints_only] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set clock_pin [sta::sta_to_db_pin $pin]
  if { [[[$clock_pin getInst] getMaster] getType] ne "CORE" } {
    continue
  }
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if { ![string match clkbuf_port* [$leaf getName]] } {
    error "routed clock: [get_full_name $pin] is clocked by [$leaf getName], not by a port branch leaf"
  }
  dict lappend leaves [$leaf getName] [get_full_name $pin]
}

set means {}
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
}
puts [format "routed clock: mean register arrival %.1f ps at slow, %.1f ps at fast" \
  [dict get $means slow] [dict get $means fast]]

set tolerance 25.0
dict for {leaf_name members} $leaves {
  set leaf [$block findInst $leaf_name]
  lassign [port_offset $members $means] offset signed
  set start $offset
  set change 0
  if { $signed < 0 } {
    while { $change < 10 && $offset > $tolerance } {
      set buffer [add_delay $leaf]
      set trial [lindex [port_offset $members $means] 0]
      if { $trial >= $offset } {
        drop_delay $buffer
        set ::routed_touched_nets [lrange $::routed_touched_nets 0 end-1]
        break
      }
      set offset $trial
      incr change
    }
  } else {
    while { $offset > $tolerance } {
      set driver [[[leaf_input_net $leaf] getFirstOutput] getInst]
      if { ![string match clkbuf_port_delay* [$driver getName]] && ![string match clkbuf_port_late* [$driver getName]] } {
        break
      }
      drop_delay $driver
      set trial [lindex [port_offset $members $means] 0]
      if { $trial >= $offset } {
        add_delay $leaf
        break
      }
      set offset $trial
      incr change -1
    }
  }
  puts [format "routed clock: %d port registers on %s from %.1f to %.1f ps off the mean, %+d delay buffers" \
    [llength $members] $leaf_name $start $offset $change]
}

# registers far from their leaf buffer
# The tree builder clustered part_rst_n[0], below partition 0, with registers
# 93 um away, and its clock pin came out at 110.5 ps at TT against 60 ps
# (top_signoff_5). A register more than 60 um from the buffer that clocks it
# gets a clock buffer half-way between the two. A buffer beside the register
# left its own input at the end of the whole wire: 107.4 ps at SS against the
# B0 transition limit of 100 ps (top_b0_signoff_2), on a clock net that the B0
# ECO may not touch. Half-way, each of the two wires is under half as long.
set far_sinks {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$iterm isInputSignal] || [$master getType] ne "CORE" || ![$master isSequential]
         || [string match ICG* [$master getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if { $distance > 60.0 } {
      lappend far_sinks [list [$net getName] [string cat [$inst getName] / [[$iterm getMTerm] getName]] \
        [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}] $distance]
    }
  }
}
foreach sink $far_sinks {
  lassign $sink net_name pin_name x y distance
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net_name -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name clkbuf_far -net_name clknet_far
  [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] setSigType CLOCK
  puts [format "routed clock: %s %.1f um from its leaf, buffered half-way at (%.1f, %.1f) um" \
    $pin_name $distance $x $y]
}

# reset inputs' hold, asked 15 ps tighter in this repair
# Shift mode times rst_n and fabric_rst_n as ordinary inputs into the reset
# synchronizers, from the mean clock arrival at the registers. Flat timing of
# both final netlists, which counts the partitions' own registers into that
# mean, read core_reset_stage_n at -7.0 ps of hold and the removal at
# u_core_reset_sync.stage2_n at -2.2 ps at SS, where the top alone met both at
# the repair's margin (top_checks_4). The hold repair that follows this hook
# therefore gives the two reset inputs 15 ps more hold; the sign-off modes keep
# the constraints' own budgets.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival fabric_clk] -min -15 [get_ports fabric_rst_n]
puts "routed clock: reset inputs' hold asked 15 ps tighter"
report_checks -path_delay min -from [get_ports {rst_n fabric_rst_n}] -format end -group_path_count 4
source [file join [file dirname [info script]] top_route_cleanup.tcl]
