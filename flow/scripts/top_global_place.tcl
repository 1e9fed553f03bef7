source $::env(PROJECT_ROOT)/flow/scripts/top_report_stage.tcl
source $::env(PROJECT_ROOT)/flow/scripts/top_scan_stitch.tcl
