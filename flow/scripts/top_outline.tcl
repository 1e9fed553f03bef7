# The outline follows from the partition abstract: four partitions in a row
# along the north edge, the strip for the top logic below them.
set partition [[ord::get_db] findMaster sme_partition]
if { $partition eq "NULL" } {
  error "the sme_partition abstract is not loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Partition origins sit on a grid common to every routing track and the rows
# (1.728 um across, 8.64 um up), so that each copy's tracks line up with the top.
set track_grid_x 1.728
set track_grid_y 8.64
# The channels at the west and east edges are one grid step narrower than
# those between partitions, which keeps the die within its area goal of
# 136,000 um2 (136,655 um2 with 10.4 um edge channels, top_signoff_3).
set channel 10.0
set edge_channel 8.0
set north_channel 6.0
set strip_height 135.0
set core_margin 1.08

set ::partition_step [expr {ceil(($partition_width + $channel) / $track_grid_x) * $track_grid_x}]
set ::partition_left [expr {ceil($edge_channel / $track_grid_x) * $track_grid_x}]
set ::partition_bottom [expr {ceil($strip_height / $track_grid_y) * $track_grid_y}]
set die_width [expr {2 * $::partition_left + 3 * $::partition_step + $partition_width}]
set die_height [expr {$::partition_bottom + $partition_height + $north_channel}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
  [expr {$die_height - $core_margin}]]
puts "top outline $die_width x $die_height um, partitions every $::partition_step um"
