source $::env(SCRIPTS_DIR)/util.tcl
foreach id {1111 1140 1212} {
  suppress_message STA $id
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# b0 constraints on the built tree, a0 parasitics
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_b0 {label} {
  # sorted by slack, or the first path is the first group's and not the worst
  set setup [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
  puts [format "b0 %s: setup %.1f ps at slow" $label [sta::time_sta_ui [[lindex $setup 0] slack]]]
  foreach corner $::env(CORNERS) {
    set worst [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    set slack [sta::time_sta_ui [[lindex $worst 0] slack]]
    set failing [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    puts [format "b0 %s: hold %.1f ps at %s, %d endpoints under 0" $label $slack $corner [llength $failing]]
  }
  puts [format "b0 %s: %d pins over the slew limit, worst slack %.1f ps" $label \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# a0 cells, nets and the cap
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
}
set cell_limit [expr { int(0.03 * [dict size $start_cells]) }]
puts "b0 a0: [dict size $start_cells] instances, cap $cell_limit added or resized"
set start_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
report_b0 a0

# clock tree held as built
# Clock nets and the buffers and inverters that drive them are dont_touch.
# Registers, macros and clock gates stay free, because a hold or slew buffer
# in front of a dont_touch pin is refused (RSZ-3006), and a check after
# legalization stops the run if any of them changed.
set clock_nets {}
set clock_pins {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  foreach pin $pins {
    if { [sta::is_clock $pin] } {
      lappend clock_nets $net
      lappend clock_pins {*}$pins
      break
    }
  }
}
set clock_cells [get_cells -of_objects $clock_pins]
set clock_buffers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $clock_nets -filter "direction == output"] \
  -filter "is_buffer || is_inverter"]
set_dont_touch $clock_nets
set clock_net_names [dict create]
foreach net $clock_nets {
  dict set clock_net_names [[sta::sta_to_db_net $net] getName] 1
}
set_dont_touch $clock_buffers
puts "b0 clock tree: [llength $clock_nets] nets, [llength $clock_buffers] buffers held, [llength $clock_cells] cells checked"

# routing state for the touched nets
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# Unchanged nets keep the extracted parasitics, and each net that a repair
# changes is estimated from its Steiner tree. The router's own source would
# need a global route of every net the repair looks at (RSZ-0074), and
# estimate_parasitics would replace the extracted parasitics of every net.
est::set_parasitics_src placement
