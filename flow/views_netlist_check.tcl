set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
source $views/work/libraries.tcl

foreach library $libraries(SS) {
  read_liberty $library
}
read_verilog $views/idu.v
link_design idu
read_spef $views/idu_SS.spef

# the constraints are in ns and fF, as sign-off wrote them
set_cmd_units -time ns -capacitance fF
read_sdc $views/idu_$mode.sdc
set_cmd_units -time ps -capacitance fF
set clock [sta::find_clock clk]
if {$clock eq "NULL" || [$clock period] < 1e-9} {
  error "idu_$mode.sdc gives clk no period of a nanosecond or more"
}

# every driver of a net with a load has parasitics; the tree's dummy loads drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set counts [lsearch -all -regexp $annotation {^Found [0-9]+ }]
if {[llength $counts] != 2} {
  error "report_parasitic_annotation: no counts of unannotated drivers"
}
lassign [lmap at $counts { lindex [lindex $annotation $at] 1 }] unannotated partial
set missing {}
foreach line [lrange $annotation [lindex $counts 0]+1 [lindex $counts 1]-1] {
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names $line, which idu.v does not hold"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    lappend missing [string trim $line]
  }
}
puts "drivers without parasitics: $unannotated, on a net with a load: [llength $missing]"
puts "drivers with part of their parasitics: $partial"
if {[llength $missing] || $partial} {
  error "idu_SS.spef leaves drivers of idu.v without parasitics: [lrange $missing 0 9]"
}

set report $views/reports/netlist_$mode.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
