source $::env(PROJECT_ROOT)/flow/scan/scan_stitch.tcl

# chain tails at the scan outputs
# The stitch walks each chain through its own stripe and ends it in the
# stripe's south-west corner, while every scan output leaves from the centre
# of the south edge. Chain 3 ended about 150 um from its pin, and that wire
# took the output budget in func mode (-71.2 ps, top_signoff_3). Each chain
# now ends on the free flop of its clock nearest its scan output, taken out of
# whichever chain held it. Synchronizer stages are never taken, so the pairs
# stay together.
namespace eval scan_stitch {
  proc port_centre {name} {
    variable block
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # like stitch, but with net names of its own, and the old inverter taken out
  proc restitch {index source flops sink} {
    variable block
    set inverter [$block findInst "scan_chain${index}_invert"]
    if {$inverter ne "NULL"} {
      set output [[$inverter findITerm Y] getNet]
      odb::dbInst_destroy $inverter
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
    set net $source
    set length 0
    foreach flop $flops {
      reconnect [$flop findITerm SI] $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_tail${index}_[expr {$length + 1}]_q"]
        [$flop findITerm QN] connect $net
      }
      incr length
    }
    if {$length % 2} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "scan_chain${index}_invert"]
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_chain${index}_out"]
      [$inverter findITerm Y] connect $net
      set driver_box [[[driver_of [[$inverter findITerm A] getNet]] getInst] getBBox]
      $inverter setLocation [$driver_box xMin] [$driver_box yMin]
      $inverter setPlacementStatus PLACED
    }
    reconnect $sink $net
    return $length
  }
}

set scan_stitch::tails {}
set scan_stitch::taken {}
foreach chain $scan_stitch::report {
  lassign $chain index clock length partitions names
  lassign [scan_stitch::port_centre "scan_out\[$index\]"] port_x port_y
  set nearest {}
  set nearest_distance {}
  foreach other $scan_stitch::report {
    if {[lindex $other 1] ne $clock} {
      continue
    }
    foreach name [lindex $other 4] {
      if {[dict exists $scan_stitch::first $name] || [dict exists $scan_stitch::followers $name] ||
          [dict exists $scan_stitch::taken $name]} {
        continue
      }
      lassign [scan_stitch::centre [$scan_stitch::block findInst $name]] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
  }
  if {$nearest eq {}} {
    utl::error FLW 917 "scan_stitch: no flop on $clock can end chain $index"
  }
  dict set scan_stitch::tails $index $nearest
  dict set scan_stitch::taken $nearest 1
}

set scan_stitch::restitched {}
foreach chain $scan_stitch::report {
  lassign $chain index clock length partitions names
  set order {}
  foreach name $names {
    if {![dict exists $scan_stitch::taken $name]} {
      lappend order $name
    }
  }
  lappend order [dict get $scan_stitch::tails $index]
  if {$order ne $names} {
    if {$clock eq "core_clk"} {
      set source [scan_stitch::partition_chain $index $partitions]
    } else {
      set source [scan_stitch::chain_source "scan_in\[$index\]"]
    }
    set flops [lmap name $order {$scan_stitch::block findInst $name}]
    set length [scan_stitch::restitch $index $source $flops [scan_stitch::chain_sink "scan_out\[$index\]"]]
  }
  lappend scan_stitch::restitched [list $index $clock $length $partitions $order]
  lassign [scan_stitch::centre [$scan_stitch::block findInst [lindex $order end]]] x y
  lassign [scan_stitch::port_centre "scan_out\[$index\]"] port_x port_y
  utl::info FLW 918 [format "scan_stitch: chain %d of %d flops ends on %s, %.1f um from its output" \
    $index $length [lindex $order end] [expr {(abs($x - $port_x) + abs($y - $port_y)) / 1000.0}]]
}
set scan_stitch::report $scan_stitch::restitched
estimate_parasitics -placement

# chain list for pattern generation, in shift order from scan_in
if {[info exists ::env(RESULTS_DIR)]} {
  set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach chain $scan_stitch::report {
    lassign $chain index clock length partitions names
    puts $chain_file "chain $index clock $clock flops $length partitions [llength $partitions]"
    foreach partition $partitions {
      puts $chain_file "  [$partition getName] (chain $index of [[$partition getMaster] getName])"
    }
    foreach name $names {
      puts $chain_file "  $name"
    }
  }
  close $chain_file
}
