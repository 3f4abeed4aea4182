source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router does not see corner spacing to the held nets' special wiring, which sign-off's routing
# check then finds (5 markers in a trial), so the router's own rule check runs on the assembled
# database over the region of the nets routed again, and a held net in one of its markers is
# released for the next pass.
set stream [open $::env(RESULTS_DIR)/lock_rule_routed.txt]
set routed [split [string trim [read $stream]] \n]
close $stream
set region {}
foreach name $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $region]} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $region x1 y1 x2 y2
    set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
lassign $region x1 y1 x2 y2
set margin [expr {2 * $dbu}]
set report $::env(REPORTS_DIR)/lock_rule_check.rpt
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -output_file $report

# markers among nets that were not routed again were there before the ECO, and are not judged here
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set markers 0
set blocking {}
foreach line $lines {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  set own [lmap name $names {expr {$name in $routed ? $name : [continue]}}]
  if {![llength $own]} {
    continue
  }
  incr markers
  foreach name $names {
    if {$name ni $routed && $name ni {VDD VSS}} {
      dict set blocking $name 1
    }
  }
  if {[llength $own] == [llength $names]} {
    utl::error FLW 1330 "A marker between nets routed again remains: $line"
  }
}
utl::info FLW 1331 "$markers markers on the nets routed again, [dict size $blocking] held nets to release."
if {$markers} {
  if {![dict size $blocking]} {
    utl::error FLW 1332 "$markers markers on the nets routed again, against the supply (see $report)."
  }
  set stream [open $::env(RESULTS_DIR)/lock_rule_release.txt a]
  puts $stream [join [dict keys $blocking] \n]
  close $stream
  file delete $::env(RESULTS_DIR)/5_route.odb
  utl::error FLW 1319 "Released [join [dict keys $blocking] {, }]; route again."
}
