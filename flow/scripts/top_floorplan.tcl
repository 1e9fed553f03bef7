source $::env(PROJECT_ROOT)/flow/scripts/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set row_height 0.27
set site_width 0.054

# partitions in a row along the north edge, west to east
set partition_master [[ord::get_db] findMaster sme_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set track_grid_x 1.728
set track_grid_y 8.64
set channel 10.0
set edge_channel 8.0
set north_channel 6.0
set partition_step [expr {ceil(($partition_width + $channel) / $track_grid_x) * $track_grid_x}]
set partition_left [expr {ceil($edge_channel / $track_grid_x) * $track_grid_x}]
set partition_bottom [expr {floor(($die_height - $north_channel - $partition_height) / $track_grid_y) \
  * $track_grid_y}]
for {set index 0} {$index < 4} {incr index} {
  set partition [$block findInst u_part$index]
  if { $partition eq "NULL" } {
    error "partition u_part$index not found"
  }
  place_macro -macro_name u_part$index \
    -location [list [expr {$partition_left + $index * $partition_step}] $partition_bottom] -orientation R0
  $partition setPlacementStatus FIRM
}

# strip below the partitions
# The combiner sits at the centre below partitions 1 and 2, where the four tap
# streams meet, and the tracker below it in a channel between two columns of
# history macros that face it. The noise floor stands east of the columns
# facing back toward the tracker, and the records go on east to the report
# buffer on the east edge, level with the report pins. The context table sits
# on the south edge west of the columns, facing the tracker, with the AHB-Lite
# slave around it.
set centre [expr {$die_width / 2}]
set strip_top [expr {$partition_bottom - $channel}]
set macro_gap 10.0
set tracker_channel 30.0
set side_channel 20.0

set history {}
foreach inst [find_macros] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" && [string match *pdp* [$inst getName]] } {
    lappend history $inst
  }
}
if { [llength $history] != 4 } {
  error "expected four history macros, found [llength $history]"
}
set history [lmap pair [lsort -dictionary -index 0 [lmap inst $history {list [$inst getName] $inst}]] {lindex $pair 1}]

lassign [macro_size [lindex $history 0]] history_width history_height
set upper_y [snap_down [expr {$strip_top - $history_height}] $core_bottom $row_height]
set lower_y [snap_down [expr {$upper_y - $macro_gap - $history_height}] $core_bottom $row_height]
set west_x [snap_down [expr {$centre - $tracker_channel / 2 - $history_width}] $core_left $site_width]
set east_x [snap_down [expr {$centre + $tracker_channel / 2}] $core_left $site_width]
place_macro_facing [lindex $history 0] $west_x $upper_y MY
place_macro_facing [lindex $history 1] $west_x $lower_y MY
place_macro_facing [lindex $history 2] $east_x $upper_y R0
place_macro_facing [lindex $history 3] $east_x $lower_y R0

set noise_floor [find_macro fakeram_256x128 *]
lassign [macro_size $noise_floor] width height
set floor_x [snap_down [expr {$east_x + $history_width + $side_channel}] $core_left $site_width]
place_macro_facing $noise_floor $floor_x [snap_down [expr {$strip_top - $height}] $core_bottom $row_height] R0

set report_buffer [find_macro fakeram_256x64 *report*]
lassign [macro_size $report_buffer] width height
set report_x [snap_down [expr {$core_right - $width}] $core_left $site_width]
set report_y [snap_down [expr {$core_bottom + 20.0}] $core_bottom $row_height]
place_macro_facing $report_buffer $report_x $report_y R0

set context [find_macro fakeram7_256x32 *]
lassign [macro_size $context] width height
place_macro_facing $context [snap_down [expr {$west_x - $side_channel - $width}] $core_left $site_width] \
  $core_bottom MY

# sample buses on the north edge, each centred over its partition
set pitch 0.576
for {set index 0} {$index < 4} {incr index} {
  set samples [port_names smp${index}_*]
  set middle [expr {$partition_left + $index * $partition_step + $partition_width / 2}]
  place_pin_row $samples north [expr {$middle - ([llength $samples] - 1) * $pitch / 2}] $pitch
}

# report stream and slot strobe on the east edge, level with the report buffer
set reports [concat [port_names rpt_*] [port_names slot_strobe]]
place_pin_row $reports east [expr {$report_y + $height / 2 - ([llength $reports] - 1) * $pitch / 2}] \
  $pitch

# south edge, clk at the centre
# AHB-Lite and the fabric clock and reset lie west, toward the slave, the core
# reset and test pins east.
place_pin_row clk south $centre $pitch
place_pin_row [concat [port_names fabric_clk] [port_names fabric_rst_n] [port_names h*]] \
  south [expr {$centre - 2 * $pitch}] -$pitch
place_pin_row [concat rst_n [port_names test_mode] [port_names scan_en] [port_names {scan_in[8]}] \
  [port_names scan_out*]] south [expr {$centre + 2 * $pitch}] $pitch

# scan inputs of the core chains under partition 0's scan inputs
# Every core chain enters partition 0 first. From the centre of the south edge
# that path crossed about 360 um of the top and missed func-mode setup by
# 77.2 ps at global route (run release_6, scan_in[1]); below partition 0's pins
# it crosses the 138 um of the strip.
foreach index {0 1 2 3 4 5 6 7} {
  set mterm [$partition_master findMTerm "scan_in\[$index\]"]
  if { $mterm eq "NULL" } {
    error "sme_partition has no scan_in\[$index\] pin"
  }
  set pin_x [expr {[[$mterm getBBox] xMin] / double($dbu)}]
  place_pin_row [list "scan_in\[$index\]"] south [expr {$partition_left + $pin_x}] $pitch
}

check_pins_placed
