# the top's rounds on the extracted routing
# They are the partition's rounds with buffer removal left out of the setup
# repair: removing a buffer from a routed net stopped the top's first round
# with GRT-0703 (no routing segment at the pin, top_b0_1). The shared script
# stays as the partition's B0 ran it (partition_b0_4).
rename repair_timing b0_repair_timing
proc repair_timing {args} {
  if { [lsearch -exact $args -setup] >= 0 && [lsearch -exact $args -skip_buffer_removal] < 0 } {
    lappend args -skip_buffer_removal
  }
  b0_repair_timing {*}$args
}
source [file join [file dirname [info script]] b0_extracted.tcl]
