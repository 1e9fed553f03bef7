source $::env(PROJECT_ROOT)/flow/scripts/top_clock_report.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::clock_net [[$block findBTerm clk] getNet]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# a buffer in front of the given loads of a net, returning the loads' new net
# The estimate must be current before each insertion (EST-0104).
# Pins are looked up one name at a time: a list of names turned into one
# pattern doubles the backslashes of escaped register names.
proc pins_of {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins $name]
    if { [llength $pin] != 1 } {
      error "clock: pin $name not found"
    }
    lappend pins $pin
  }
  return $pins
}

proc add_clock_buffer {master_name x y net_name load_names prefix} {
  estimate_parasitics -placement
  insert_buffer -buffer_cell $master_name -net $net_name -load_pins [pins_of $load_names] \
    -location [list $x $y] -buffer_name clkbuf_$prefix -net_name clknet_$prefix
  set net [[sta::sta_to_db_pin [get_pins [lindex $load_names 0]]] getNet]
  $net setSigType CLOCK
  return [$net getName]
}

# fabric clock port buffer
# The constraints drive the fabric_clk port with a BUFx2, which cannot drive
# the wire to the fabric tree's root and delay buffers within the
# constraints' 80 ps on clock paths. One buffer beside the port takes every
# load of the port's net, so that the port drives one input a few um away.
# Its delay is the same for every fabric_clk sink.
set fabric_port [$block findBTerm fabric_clk]
set fabric_port_net [$fabric_port getNet]
lassign [centre [lindex [$fabric_port getBPins] 0]] fabric_x fabric_y
estimate_parasitics -placement
# insert_buffer puts the buffer at the driver: the port moves to a new net
# into the buffer, and the buffer drives the port's old net and its loads.
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [$fabric_port_net getName] \
  -location [list $fabric_x [expr {$fabric_y + 2.0}]] -buffer_name clkbuf_fabric_port \
  -net_name clknet_fabric_port
set fabric_iterms [[$fabric_port getNet] getITerms]
if { [llength $fabric_iterms] != 1 } {
  error "clock: the fabric_clk port does not drive one port buffer alone"
}
set fabric_buffer [[lindex $fabric_iterms 0] getInst]
if { [[$fabric_buffer findITerm Y] getNet] ne $fabric_port_net } {
  error "clock: the fabric_clk port buffer does not drive the fabric tree"
}
[$fabric_port getNet] setSigType CLOCK
puts "clock: fabric_clk port buffer [$fabric_buffer getName] beside the port"

# trunk to the partitions
# The clk port at the centre of the south edge reaches the four clk pins, at
# the centres of the partitions' south edges, through a symmetric tree whose
# buffers are placed here, so that every pin sees the same buffers and wire
# lengths: a root buffer at the port, a buffer below the middle of the
# partition row, one halfway to each pair of partitions, one below each pair
# and one below each pin. No wire of the trunk is longer than the distance
# from the port to the partition row (about 100 um), so the repair of long
# clock wires leaves it alone.
set partition_pins [lsort -real -index 1 [lmap name $::detached_partitions {
  set pin [[$block findInst $name] findITerm clk]
  list $name/clk [lindex [centre $pin] 0] [lindex [centre $pin] 1]
}]]
set partition_pin_names [lmap entry $partition_pins {lindex $entry 0}]
foreach name $partition_pin_names {
  connect_pin [$::clock_net getName] $name
}
lassign [centre [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set row_y [expr {[lindex $partition_pins 0 2] - 6.0}]
set root_net [add_clock_buffer BUFx24_ASAP7_75t_L $port_x [expr {$port_y + 2.0}] \
  [$::clock_net getName] $partition_pin_names trunk]
set centre_net [add_clock_buffer BUFx24_ASAP7_75t_L $port_x $row_y $root_net $partition_pin_names trunk]
foreach pair {{0 1} {2 3}} {
  lassign [lindex $partition_pins [lindex $pair 0]] west_name west_x pin_y
  lassign [lindex $partition_pins [lindex $pair 1]] east_name east_x
  set pair_x [expr {($west_x + $east_x) / 2.0}]
  set side_net [add_clock_buffer BUFx24_ASAP7_75t_L [expr {($port_x + $pair_x) / 2.0}] $row_y \
    $centre_net [list $west_name $east_name] trunk]
  set pair_net [add_clock_buffer BUFx24_ASAP7_75t_L $pair_x $row_y $side_net [list $west_name $east_name] trunk]
  foreach entry [list [lindex $partition_pins [lindex $pair 0]] [lindex $partition_pins [lindex $pair 1]]] {
    lassign $entry name pin_x pin_y
    add_clock_buffer BUFx12f_ASAP7_75t_L $pin_x [expr {$pin_y - 3.0}] $pair_net [list $name] trunk
  }
}
set trunk {}
foreach name $partition_pin_names {
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  while { $net ne $::clock_net && $net ni $trunk } {
    lappend trunk $net
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
}
set trunk_root [[[$block findNet $root_net] getFirstOutput] getInst]

# memories on the register tree
# Each memory takes the clock net of the nearest register on the ungated
# tree, so that it is clocked with the logic around it.
foreach name $::detached_memories {
  set memory_pin [[$block findInst $name] findITerm clk]
  lassign [centre $memory_pin] x y
  set nearest {}
  set nearest_distance Inf
  foreach register $::ungated_registers {
    lassign $register register_name pin_name
    set iterm [[$block findInst $register_name] findITerm $pin_name]
    lassign [centre $iterm] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if { $distance < $nearest_distance } {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  connect_pin [[$nearest getNet] getName] $name/clk
  puts [format "clock: %s on %s, %.1f um away" $name [[$nearest getNet] getName] $nearest_distance]
}

# branch for the port registers
# The port registers hang on the trunk's root. Registers within 20 um of each
# other share a leaf buffer (24 at most), and each leaf gets a buffer of its
# own in front of it, where a delay chain brings its group to the registers'
# mean arrival once that is set.
set branch_radius 20.0
set branch_fanout 24
set waiting [lmap entry $::port_registers {
  lassign $entry name pin_name
  [$block findInst $name] findITerm $pin_name
}]
foreach iterm $waiting {
  connect_pin $root_net [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}
set branch_groups {}
while { $waiting ne {} } {
  lassign [centre [lindex $waiting 0]] seed_x seed_y
  set members {}
  set rest {}
  foreach iterm $waiting {
    lassign [centre $iterm] x y
    if { [llength $members] < $branch_fanout &&
         abs($x - $seed_x) + abs($y - $seed_y) <= $branch_radius } {
      lappend members $iterm
    } else {
      lappend rest $iterm
    }
  }
  set waiting $rest
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set member_names [lmap iterm $members {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  add_clock_buffer BUFx12f_ASAP7_75t_L $x $y $root_net $member_names port
  set leaf [[[[lindex $members 0] getNet] getFirstOutput] getInst]
  if { ![string match clkbuf_port* [$leaf getName]] } {
    error "clock: the port branch leaf of [[[lindex $members 0] getInst] getName] is [$leaf getName]"
  }
  set group_net [add_clock_buffer BUFx4f_ASAP7_75t_L $x [expr {$y - 2.0}] $root_net [list [$leaf getName]/A] port]
  set group_buffer [[[$block findNet $group_net] getFirstOutput] getInst]
  lappend branch_groups [list $group_net $member_names $x [expr {$y - 2.0}] [$group_buffer getName]]
  puts [format "clock: port branch of %d registers at (%.1f, %.1f)" [llength $members] $x $y]
}
# one buffer at the port drives the groups, so that the trunk's root sees one load
add_clock_buffer BUFx12f_ASAP7_75t_L $port_x [expr {$port_y + 4.0}] $root_net \
  [lmap group $branch_groups {string cat [lindex $group 4] /A}] port

# long clock wires get repeaters before the delays are set
repair_clock_nets -max_wire_length 100
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# a delay buffer in front of the loads of the given net, but for keep_inst;
# returns the buffer
proc add_delay_buffer {net_name keep_inst prefix x y {master BUFx4f_ASAP7_75t_L}} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if { [$iterm isOutputSignal] || [$iterm getInst] eq $keep_inst } {
      continue
    }
    lappend loads [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell $master -net $net_name -load_pins [pins_of $loads] \
    -location [list $x $y] -buffer_name clkbuf_$prefix -net_name clknet_$prefix
  set net [[sta::sta_to_db_pin [get_pins [lindex $loads 0]]] getNet]
  $net setSigType CLOCK
  estimate_parasitics -placement
  return [[$net getFirstOutput] getInst]
}

# takes a delay buffer out again, its loads back on its input net
proc drop_delay_buffer {buffer} {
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
  estimate_parasitics -placement
}

# rising clock arrival at one corner, midway between early and late, which
# is how sign-off's mean arrival counts a register
proc corner_arrival {pin_name corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if { ![regexp {core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    error "clock: no rising core_clk arrival at $pin_name at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# the largest distance of the given registers from the mean at any corner
proc port_offset {pin_names means} {
  set worst 0.0
  foreach pin_name $pin_names {
    dict for {corner mean} $means {
      set worst [expr {max($worst, abs([corner_arrival $pin_name $corner] - $mean))}]
    }
  }
  return $worst
}

# register tree delayed to the partitions' registers
# The top's registers are brought to the mean clock arrival at the
# partitions' registers, which the partition's views give from its clk pin.
# Port budgets count from the mean arrival at the registers, which at the top
# leaves the partitions out and in flat timing takes them in, so the two only
# agree if both means are the same. Balanced to the partitions' latest leaves
# instead, the top's registers were 39 ps after the partitions' at SS, and
# flat timing read -30.6 ps of hold on scan inputs where the top read -4.6 ps
# (top_checks_2).
source /opt/signoff/sdc.tcl
set view [open $::env(PARTITION_VIEWS)/sme_partition_slow.clock]
set partition_mean [string trim [read $view]]
close $view
set trunk_arrival 0.0
foreach name $partition_pin_names {
  set trunk_arrival [expr {$trunk_arrival + [corner_arrival $name slow] / [llength $partition_pin_names]}]
}
set leaf_target [expr {$trunk_arrival + $partition_mean}]
# The chain's buffers are small, for their delay. A strong buffer after the
# chain drives the wire from the port to the register tree's root, so that
# every chain buffer drives one input a few um away and the root's input
# stays within the constraints' 80 ps on clock paths.
add_delay_buffer [$::clock_net getName] $trunk_root regs_root $port_x [expr {$port_y + 6.0}] BUFx12_ASAP7_75t_SL
set chain_length 0
set register_mean [mean_clock_arrival core_clk slow]
while { $chain_length < 40 } {
  set buffer [add_delay_buffer [$::clock_net getName] $trunk_root delay $port_x [expr {$port_y + 6.0}]]
  set trial [mean_clock_arrival core_clk slow]
  if { abs($trial - $leaf_target) >= abs($register_mean - $leaf_target) } {
    drop_delay_buffer $buffer
    break
  }
  set register_mean $trial
  incr chain_length
}
puts [format "clock: trunk %.1f ps, partition registers %.1f ps after it, top registers %.1f ps after %d delay buffers" \
  $trunk_arrival $partition_mean $register_mean $chain_length]

# partitions delayed to the top's registers
# Where the top's registers come after the partitions' mean with no delay
# buffer in their chain, the trunk gets delay buffers in front of its root
# instead, one at a time while the two means come nearer. Flat timing counts
# the partitions' registers into the mean arrival from which the port budgets
# count, and the top alone leaves them out, so every ps between the two means
# moves an input's hold in flat timing against the top's own.
proc mean_trunk_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [corner_arrival $name slow]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}
set trunk_chain 0
if { $chain_length == 0 } {
  while { $trunk_chain < 20 && $register_mean > $leaf_target } {
    set gap [expr {abs($register_mean - $leaf_target)}]
    set root_input [[$trunk_root findITerm A] getNet]
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$root_input getName] \
      -load_pins [get_pins [$trunk_root getName]/A] -location [list $port_x [expr {$port_y + 2.0}]] \
      -buffer_name clkbuf_trunk_delay -net_name clknet_trunk_delay
    set buffer [[[$trunk_root findITerm A] getNet] getFirstOutput]
    [[$trunk_root findITerm A] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set trial_target [expr {[mean_trunk_arrival $partition_pin_names] + $partition_mean}]
    set trial_mean [mean_clock_arrival core_clk slow]
    if { abs($trial_mean - $trial_target) >= $gap } {
      drop_delay_buffer [$buffer getInst]
      break
    }
    set leaf_target $trial_target
    set register_mean $trial_mean
    incr trunk_chain
  }
}
puts [format "clock: partition registers at %.1f ps, top registers at %.1f ps after %d trunk delay buffers" \
  $leaf_target $register_mean $trunk_chain]

# port groups delayed to the registers' mean
# Each group's chain grows while it brings the group's farthest register
# nearer the mean at both corners. A chain set at the slow corner alone left
# u_smp3_ready 46.5 ps late at FF against a bound of 44.4 ps (top_signoff_2).
set means {}
foreach corner {slow fast} {
  dict set means $corner [mean_clock_arrival core_clk $corner]
}
puts [format "clock: mean register arrival %.1f ps at slow, %.1f ps at fast" \
  [dict get $means slow] [dict get $means fast]]
foreach group $branch_groups {
  lassign $group group_net member_names x y group_buffer
  set length 0
  set offset [port_offset $member_names $means]
  while { $length < 40 } {
    set buffer [add_delay_buffer $group_net {} port_delay $x $y]
    set trial [port_offset $member_names $means]
    if { $trial >= $offset } {
      drop_delay_buffer $buffer
      break
    }
    set offset $trial
    incr length
  }
  puts [format "clock: port group of %d registers within %.1f ps of the mean after %d delay buffers" \
    [llength $member_names] $offset $length]
}

# trunk with double spacing
# The trunk keeps the default width: the router joins each pin with a wire of
# the default width, and every width step of a double-width trunk was a
# rectangle-only marker or a width fault (3 markers, 20 M4.W.3, M5.AUX.3 and
# M5.W.3 faults in top_signoff_2).
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunk] trunk nets with double spacing"

detailed_placement
estimate_parasitics -placement
report_clock_arrivals

# scan chains ordered by clock leaf, before hold repair
source $::env(PROJECT_ROOT)/flow/scripts/top_scan_order.tcl

# timing repair with the tree's latencies
# The port budgets count from the mean clock arrival, which the SDC takes from
# the tree once it is read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_arrivals
