# clock-path inputs over the constraints' limit, on the extracted routing
# The constraints hold every pin on a clock path to 80 ps, the inputs of
# clock buffers and clock gates as well as the registers' clock pins, which
# the leaf repairs below look after. A tree buffer that drives many buffer
# inputs close together is limited by its load: the inputs farther from it
# move to a copy of it driven from its own input, which keeps the depth of
# every branch below it and halves the load of each. A buffer or gate input
# at the end of a long wire with few loads gets a repeater half-way between
# its driver and it, so that each of the two wires is about half as long. This runs ahead of the port groups' chains,
# which then count a repeater on the port branch. Pins over 76 ps at slow
# are taken, 5% under the limit, a margin for the estimate of the changed
# nets against their routed wires.
set ::top_clock_path_limit 76.0
set ::top_repeater_index 0

proc top_clock_path_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if { [$master getType] eq "CORE" &&
         ([string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]) } {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock nets with buffer or gate inputs over the limit at slow
proc top_clock_path_over {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    set over {}
    foreach iterm [top_clock_path_loads $net] {
      set pin_name [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      if { [get_property [get_pins $pin_name] slew_max] > $limit } {
        lappend over $iterm
      }
    }
    if { [llength $over] } {
      lappend found [list $net $over]
    }
  }
  return $found
}

proc top_clock_path_repair {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  set repeaters 0
  foreach entry [top_clock_path_over $limit] {
    lassign $entry net over
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set loads [llength [top_clock_path_loads $net]]
    if { [string match BUF* $master] && $loads >= 6 } {
      # the loads in two halves at the median of the longer side; the copy
      # takes the half farther from the driver
      set points {}
      foreach iterm [top_clock_path_loads $net] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
      }
      set xs [lsort -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $points]
      set half [expr {[llength $sorted] / 2}]
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
      set driver_coordinate [lindex [$driver getLocation] $axis]
      set moved [expr {abs([lindex $low 0 $axis] - $driver_coordinate) > abs([lindex $high end $axis] - $driver_coordinate)
        ? $low : $high}]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $moved {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set name clkbuf_sibling_$::top_repeater_index
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set copy_net [odb::dbNet_create $block clknet_sibling_$::top_repeater_index]
      $copy_net setSigType CLOCK
      set input_net [[$driver findITerm A] getNet]
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      foreach point $moved {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {int($sum_x / [llength $moved])}] [expr {int($sum_y / [llength $moved])}]
      $copy setPlacementStatus PLACED
      lappend ::routed_touched_nets $input_net $net $copy_net
      incr ::top_repeater_index
      incr copies
      puts [format "routed clock: %s, %d of %d buffer inputs over %.1f ps, %d of them to a copy %s of %s beside it" \
        [$net getName] [llength $over] $loads $limit [llength $moved] $name [$driver getName]]
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm $over {
      lassign [[$iterm getInst] getLocation] x y
      set name clkbuf_repeater_$::top_repeater_index
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
      set repeater_net [odb::dbNet_create $block clknet_repeater_$::top_repeater_index]
      $repeater_net setSigType CLOCK
      $iterm disconnect
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      $iterm connect $repeater_net
      $repeater setLocation [expr {int(($x + $driver_x) / 2)}] [expr {int(($y + $driver_y) / 2)}]
      $repeater setPlacementStatus PLACED
      lappend ::routed_touched_nets $net $repeater_net
      incr ::top_repeater_index
      incr repeaters
      puts [format "routed clock: %s over %.1f ps, %.1f um from %s, repeater %s half-way" \
        [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] $limit \
        [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$driver getName] $name]
    }
  }
  return [list $copies $repeaters]
}
lassign [top_clock_path_repair $::top_clock_path_limit] copies repeaters
puts "routed clock: $copies tree buffer copies and $repeaters repeaters for clock-path inputs over\
  $::top_clock_path_limit ps at slow"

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

# registers that sample input ports
# The list start samples port 0 in registers of its own (port0_*), which the
# tree builder clusters like any other register. Sign-off holds every
# register on a port path, the input side too, within 5% of the period of the
# mean arrival (44.4 ps); release_7's A0 top had port0_subcarrier[3] 65.6 ps
# after the mean at SS, 6 of 92 port registers over. A register in the
# fan-out of a sample, strobe or report input that is more than the tolerance
# off the mean at either corner moves to the clock net, among those driven by
# a buffer within 60 um whose clock path holds no gate and inverts as its
# own, whose buffer output is nearest the mean; it stays where none is nearer.
# Farther than 60 um, the repair of far registers below would put a buffer
# half-way in front of the register, which delays it past the mean again.
# Leaves near port 0 arrived about 60 ps late in release_7, so the port
# branches' leaves and the tree's inner nets are candidates too.

# the clock gates and the inversion parity above a clock net
proc clock_path_signature {net} {
  set gates 0
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list $gates [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      incr gates
      set input [$inst findITerm CLK]
    } else {
      if { [string match INV* $master_name] } {
        incr inversions
      }
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      error "routed clock: no clock input on [$inst getName]"
    }
    set net [$input getNet]
  }
  error "routed clock: no clock source above [$net getName]"
}

# the clock pins of the sequential cells on a net, with their iterms
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isInputSignal] && [$master getType] eq "CORE" && [$master isSequential] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

# the worst distance of a pin from the mean over both corners
proc mean_offset {pin_name means} {
  set worst 0.0
  dict for {corner mean} $means {
    set worst [expr {max($worst, abs([corner_arrival $pin_name $corner] - $mean))}]
  }
  return $worst
}

set input_registers {}
foreach pin [get_fanout -from [get_ports {smp*_tdata* smp*_tvalid smp*_tuser* smp*_tlast slot_strobe rpt_tready}] \
    -flat -endpoints_only] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![$master isSequential] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
    error "routed clock: input register [$inst getName] has no clock pin"
  }
  if { [string match clkbuf_port* [[[[$clock_iterm getNet] getFirstOutput] getInst] getName]] } {
    continue
  }
  dict set input_registers [$inst getName] $clock_iterm
}
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if { [string match BUF* [[$driver getMaster] getName]] } {
    lappend clock_nets [list $net $driver [$driver getName]/Y]
  }
}
set input_moves 0
dict for {name clock_iterm} $input_registers {
  set pin_name [iterm_pin_name $clock_iterm]
  set start [mean_offset $pin_name $means]
  if { $start <= $tolerance } {
    continue
  }
  set from_net [$clock_iterm getNet]
  set signature [clock_path_signature $from_net]
  lassign [[$clock_iterm getInst] getLocation] x y
  set best ""
  set best_offset $start
  foreach entry $clock_nets {
    lassign $entry net driver sample
    if { $net eq $from_net } {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    if { (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > 60.0 } {
      continue
    }
    if { [clock_path_signature $net] ne [list 0 [lindex $signature 1]] } {
      continue
    }
    set offset [mean_offset $sample $means]
    if { $offset < $best_offset } {
      set best $net
      set best_offset $offset
    }
  }
  if { [lindex $signature 0] != 0 || $best eq "" } {
    puts [format "routed clock: input register %s %.1f ps off the mean, no nearer leaf" $name $start]
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  lappend ::routed_touched_nets $from_net $best
  incr input_moves
  puts [format "routed clock: input register %s from %s, %.1f ps off the mean, to %s (%.1f ps)" \
    $name [$from_net getName] $start [$best getName] [mean_offset $pin_name $means]]
}
puts "routed clock: $input_moves of [dict size $input_registers] input registers moved"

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

# clock pins over the typical slew limit
# Sign-off holds each clock pin to 60 ps at TT. Release_7's A0 top had 111
# pins over it, up to 120.6 ps at result_table[68][18]: its leaf buffer drives
# 42.6 ps, and the routed leaf, 172 um of wire with 100 vias for ten registers
# within 60 um, adds 84 ps to the far pins at SS. TT lies below SS, so every
# pin over 60 ps at SS on the extracted wires is taken. Its registers move to
# copies of their leaf buffer, driven from the leaf's output, so that they get
# short nets of their own one buffer deeper. Copies driven from the leaf's
# input kept the leaf's depth, but each one lengthened that input net: the
# fourth routed repair of release_7 left 27 leaf-buffer and copy inputs over
# the data transition limit of 150 ps at SS, up to 207.8 ps
# (release_7_top_signoff_2), and on its estimate had 330 hold endpoints where
# copies driven from the output had 250 (top_split_cmp). Where every register
# of a leaf is over, the half farther from the buffer moves. Pins over 55 ps
# are taken, a margin for the estimate of the new nets against their routed
# wires.
#
# The registers that move are split into groups of at most 20 um of
# half-perimeter, each with a copy at its centre. One copy for all of them,
# at their centroid, gave release_7's third routed repair copy nets of 50 to
# 154 um for 3 to 9 registers once routed, and with the leaves that its route
# took up again 71 pins over 60 ps at SS.
set ::top_group_span 20.0
set ::top_split_index 0

# registers in groups of at most the span, split at the median of the longer side
proc top_register_groups {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { [llength $iterms] < 2 || $width + $height <= $::top_group_span * $dbu } {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [top_register_groups $low] [top_register_groups $high]]
}

# clock pins over a slew limit at slow, by the net that drives them
proc top_clock_pins_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    foreach iterm [clock_sinks $net] {
      if { [get_property [get_pins [iterm_pin_name $iterm]] slew_max] > $limit } {
        lappend over $iterm
      }
    }
  }
  return $over
}

proc top_slew_split {limit passes} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set slew_splits {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set driver_master [[$driver getMaster] getName]
      if { !([string match BUF* $driver_master] || [string match INV* $driver_master]) } {
        continue
      }
      set sinks [clock_sinks $net]
      set over {}
      foreach iterm $sinks {
        if { [get_property [get_pins [iterm_pin_name $iterm]] slew_max] > $limit } {
          lappend over $iterm
        }
      }
      if { ![llength $over] } {
        continue
      }
      if { [llength $over] == [llength $sinks] } {
        if { [llength $sinks] < 2 } {
          continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set ranked {}
        foreach iterm $sinks {
          lassign [[$iterm getInst] getLocation] x y
          lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set over {}
        foreach entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {
          lappend over [lindex $entry 1]
        }
      }
      lappend slew_splits [list $net $driver $over]
    }
    foreach split $slew_splits {
      lassign $split net driver over
      set groups [top_register_groups $over]
      foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set index $::top_split_index
        set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_slew_$index]
        set copy_net [odb::dbNet_create $block clknet_slew_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $net
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
        $copy setPlacementStatus PLACED
        lappend ::routed_touched_nets $copy_net
        incr ::top_split_index
        incr copies
      }
      lappend ::routed_touched_nets $net
      puts [format "routed clock: %d of %d registers of %s to %d copies of %s" \
        [llength $over] [expr {[llength [clock_sinks $net]] + [llength $over]}] [$net getName] \
        [llength $groups] [$driver getName]]
    }
  }
  return $copies
}
puts "routed clock: [top_slew_split 55.0 2] leaf buffer copies for clock pins over 55.0 ps at slow"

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
