set started [clock seconds]
set results $::env(RESULTS_DIR)
# the rule check reads no timing
read_db $results/5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
  if {![file exists $path]} {
    utl::error FLW 1334 "No $path from the routing session."
  }
  set stream [open $path]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# The router does not see corner spacing to the held nets' special wiring, which sign-off's routing
# check then finds (5 markers in a trial), so the router's own rule check runs on the assembled
# database over the region of the nets routed again. A held net in one of its markers, or in one
# of the router's own violations, becomes an ordinary net of the next pass, with its wires, so that
# the router sees it.
set routed [read_names $results/lock_rule_routed.txt]
set pending [read_names $results/lock_rule_pending.txt]
set kept {}
if {[file exists $results/lock_rule_kept.txt]} {
  set kept [read_names $results/lock_rule_kept.txt]
}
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
file delete $report
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -output_file $report

# markers among nets that were not routed again were there before the ECO, and are not judged here
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
set markers 0
set new {}
foreach name $pending {
  if {$name ni $kept} {
    dict set new $name 1
  }
}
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
    if {$name ni $routed && $name ni $kept && $name ni {VDD VSS}} {
      dict set new $name 1
    }
  }
}
utl::info FLW 1333 "The rule check took [expr {[clock seconds] - $started}] s."
utl::info FLW 1331 "$markers markers on the nets routed again; [llength $pending] held nets in the router's violations; [dict size $new] nets to make ordinary."
if {$markers || [llength $pending]} {
  if {![dict size $new] && $markers} {
    utl::warn FLW 1332 "$markers markers on the nets routed again, all among ordinary nets or the supply (see $report); the next pass repairs from this database."
  }
  set stream [open $results/lock_rule_kept.txt a]
  if {[dict size $new]} {
    puts $stream [join [dict keys $new] \n]
  }
  close $stream
  # the next pass starts from this database
  write_def $results/lock_rule_pass.def
  file rename -force $results/5_route.odb $results/lock_rule_pass.odb
  utl::error FLW 1319 "Made [join [dict keys $new] {, }] ordinary; route again."
}
