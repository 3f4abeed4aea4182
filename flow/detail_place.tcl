source [file join [file dirname [info script]] timing.tcl]

# setup repair on the placed wires, then legalize the cells it changed
repair_timing_helper -setup
detailed_placement
utl::info FLW 940 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement

# buffers from repair join the supply nets
global_connect

set report $::env(REPORTS_DIR)/3_place_timing.rpt
timing_report $report

# the boundary marker's start-to-start loop, which pipelining cannot shorten
set start_register [get_cells -quiet u_marker.start*]
if {[llength $start_register]} {
  report_checks -path_delay max -corner slow -from $start_register -to $start_register \
    -fields {slew cap fanout} -digits 1 >> $report
}
