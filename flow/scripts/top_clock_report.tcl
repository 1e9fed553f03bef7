# the port that clocks a net, through buffers and clock gates
proc clock_root {net} {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [expr {$ports eq {} ? {} : [[lindex $ports 0] getName]}]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match BUF* $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
    if { $net eq "NULL" } {
      return {}
    }
  }
}

# clock pins of the top's registers on the clk port
proc core_register_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    set iterm [$inst findITerm CLK]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [clock_root [$iterm getNet]] eq "clk" } {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc arrival_summary {label pins} {
  if { $pins eq {} } {
    puts "clock: $label none"
    return
  }
  set values [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "clock: %-24s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc report_clock_arrivals {} {
  set partition_pins {}
  set memory_pins {}
  set gate_pins {}
  set branch_pins {}
  set register_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { [$master getName] eq "sme_partition" } {
      lappend partition_pins $name/clk
    } elseif { [$master isBlock] } {
      lappend memory_pins $name/clk
    } elseif { [string match ICG* [$master getName]] } {
      lappend gate_pins $name/CLK
    }
  }
  set branch_registers [lmap entry $::port_registers {lindex $entry 0}]
  foreach pin [core_register_pins] {
    if { [file dirname $pin] in $branch_registers } {
      lappend branch_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  foreach pin $partition_pins {
    puts [format "clock: %-24s %6.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  arrival_summary "partition clk pins" $partition_pins
  arrival_summary "balanced registers" $register_pins
  arrival_summary "clock gates" $gate_pins
  arrival_summary "memories" $memory_pins
  arrival_summary "port registers" $branch_pins
}
