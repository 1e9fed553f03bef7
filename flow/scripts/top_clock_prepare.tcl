# clock wires on M5
set_wire_rc -clock -layer M5

# partitions and memories off the tree builder's net
# The tree builder puts memories and partitions on one macro tree, balances
# the registers to it by a delay chain on every leaf, and clocks the memories
# well ahead of the registers around them. The partitions get a trunk of
# their own and the memories are hung on the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::detached_partitions {}
set ::detached_memories {}
foreach inst [find_macros] {
  set clock_pin [$inst findITerm clk]
  if { [$clock_pin getNet] ne $clock_net } {
    error "macro [$inst getName] is not clocked from the clk port"
  }
  if { [[$inst getMaster] getName] eq "sme_partition" } {
    lappend ::detached_partitions [$inst getName]
  } else {
    lappend ::detached_memories [$inst getName]
  }
  $clock_pin disconnect
}

# registers of the port paths off the tree builder's net
# The registers that launch the report stream and the ready outputs stand at
# the east and north edges, far from the other registers. Left to the tree
# builder, they widened its tree and spread the registers over 396 to 519 ps
# (run top_cts_6). They get a branch of their own that brings each group to
# the registers' mean arrival: the port budgets count from that mean, and
# sign-off holds the registers on port paths within 5% of the period of it.
set ::port_registers {}
set port_outputs [get_ports {rpt_tdata* rpt_tvalid rpt_tlast smp*_tready}]
foreach pin [get_fanin -to $port_outputs -flat -startpoints_only] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set clock_pin [sta::sta_to_db_pin $pin]
  set net [$clock_pin getNet]
  if { $net ne $clock_net } {
    error "port register [$inst getName] is not clocked from the clk port"
  }
  lappend ::port_registers [list [$inst getName] [[$clock_pin getMTerm] getName]]
}
set ::port_registers [lsort -unique $::port_registers]
foreach entry $::port_registers {
  lassign $entry name pin_name
  [[$block findInst $name] findITerm $pin_name] disconnect
}

# registers on the ungated clock, which the memories may join
set ::ungated_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]] } {
    lappend ::ungated_registers [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}

puts "clock: [llength $::detached_partitions] partitions, [llength $::detached_memories] memories and [llength $::port_registers] port registers\
  left to the finishing step"
