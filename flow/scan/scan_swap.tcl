set block [ord::get_db_block]

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en port on [$block getName]"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# flops to scan flops
# The platform has no working scan_replace, so each DFFHQN is rebuilt as the
# SDFH of the same drive and threshold under the same name. SI takes the D net
# until the chains are stitched after placement, which keeps it local.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQx4_} $master_name]} {
    utl::error FLW 902 "scan_swap: [$inst getName] is $master_name, which has no scan twin; keep DFFHQx4 in DONT_USE_CELLS"
  }
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^ICGx} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 903 "scan_swap: SDFHx${drive}_$flavour is not in the loaded libraries"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# constraints on the rebuilt flops
# Exceptions hold the flops by instance and a rebuilt flop drops out of them.
# The constraints are read again from their source rather than from a saved
# copy, so that the flow's scan exceptions now find the scan inputs.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)

# clock gate test enables
# Synthesis ties SE low. It goes to scan_en so that gated registers shift.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] ne [$scan_enable getName]} {
    $test_enable disconnect
    lappend ties $old_net
  }
  $test_enable connect $scan_enable
  incr gates
}

# tie cells left without a load
# The nets are taken in name order. Sorted as objects they came in the order
# of their addresses, which differs from run to run, and the database then
# reused the freed places in another order: the top's later cells, 27 edge
# tap cells among them, were created in another order and routed otherwise
# (top_repeat_1).
set tie_nets [dict create]
foreach net $ties {
  dict set tie_nets [$net getName] $net
}
set removed 0
foreach name [lsort [dict keys $tie_nets]] {
  set net [dict get $tie_nets $name]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[regexp {^TIE(LO|HI)x} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}

utl::info FLW 904 "scan_swap: $swapped scan flops, $gates clock gates on scan_en, $removed tie cells removed"
foreach item $kept {
  utl::info FLW 905 "scan_swap: left off the chains: $item"
}
