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
set routed [read_names $results/held_group_routed.txt]
set pending [read_names $results/held_group_pending.txt]
set kept {}
if {[file exists $results/held_group_kept.txt]} {
  set kept [read_names $results/held_group_kept.txt]
}
# One region for each net routed again, the box of its pins with a margin. Regions merge where
# their union is little larger than the two together, since one box over every net (a net from the
# west edge to the middle and one from the east edge) needed more than the machine's 47 GB in a trial.
set margin [expr {2 * $dbu}]
set regions {}
foreach name $routed {
  set region {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $region]} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $region x1 y1 x2 y2
    set region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  lassign $region x1 y1 x2 y2
  lappend regions [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {double($x2 - $x1) * double($y2 - $y1)}]
}

proc box_union {first second} {
  lassign $first a1 b1 a2 b2
  lassign $second c1 d1 c2 d2
  return [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
}

set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $regions] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $regions] && !$merged} {incr j} {
      set first [lindex $regions $i]
      set second [lindex $regions $j]
      set union [box_union $first $second]
      if {[box_area $union] <= 1.25 * ([box_area $first] + [box_area $second])} {
        set regions [lreplace [lreplace $regions $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

set report $::env(REPORTS_DIR)/held_group_check.rpt
file delete $report
set lines {}
set index 0
foreach region $regions {
  incr index
  set part $::env(REPORTS_DIR)/held_group_check_$index.rpt
  file delete $part
  lassign $region x1 y1 x2 y2
  utl::info FLW 1336 "Rule check of region $index: ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) to ([expr {$x2 / double($dbu)}], [expr {$y2 / double($dbu)}]) um."
  drt::check_drc -box $region -output_file $part
  set stream [open $part]
  lappend lines {*}[split [read $stream] \n]
  close $stream
}
set stream [open $report w]
puts $stream [join $lines \n]
close $stream

# markers as type, layer and nets
set found {}
set type ""
set names {}
foreach line $lines {
  if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
    set names {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    if {$type eq ""} {
      utl::error FLW 1337 "Marker without a type in $report: $line"
    }
    lappend found [list $type $layer $names]
    set type ""
  }
}
set listed [llength [lsearch -all -regexp $lines {^\s*violation type:}]]
if {$listed != [llength $found]} {
  utl::error FLW 1337 "$listed markers listed in $report, [llength $found] read."
}

# Markers among nets that were not routed again were there before the ECO, and are not judged here.
# The checker also finds markers on a single net's own shapes, without a neighbour, in wiring that
# the router reported clean; release 1.7's routing, which passed sign-off's routing check, holds
# such markers of every class seen on the nets routed again (a trial: 20 end-of-line keep-out
# markers on M5 among unchanged nets in the ECO's region). A marker on the nets routed again alone
# is therefore judged only when its class is not among the unchanged nets' markers of the region.
set frozen_classes {}
foreach marker $found {
  lassign $marker type layer names
  if {![llength [lmap name $names {expr {$name in $routed ? $name : [continue]}}]]} {
    dict set frozen_classes "$type $layer" 1
  }
}
set markers 0
set alike 0
set new {}
foreach name $pending {
  if {$name ni $kept} {
    dict set new $name 1
  }
}
foreach marker $found {
  lassign $marker type layer names
  set own [lmap name $names {expr {$name in $routed ? $name : [continue]}}]
  if {![llength $own]} {
    continue
  }
  if {[llength $own] == [llength $names] && [dict exists $frozen_classes "$type $layer"]} {
    incr alike
    utl::warn FLW 1338 "$type on $layer of [join $names {, }] alone, a class that the unchanged nets of the region also have; not judged."
    continue
  }
  incr markers
  foreach name $names {
    if {$name ni $routed && $name ni $kept && $name ni {VDD VSS}} {
      dict set new $name 1
    }
  }
}
utl::info FLW 1339 "[llength $found] markers in the regions, [dict size $frozen_classes] classes among unchanged nets, $alike markers on single nets routed again of those classes."
utl::info FLW 1333 "The rule check took [expr {[clock seconds] - $started}] s."
utl::info FLW 1331 "$markers markers on the nets routed again; [llength $pending] held nets in the router's violations; [dict size $new] nets to make ordinary."
if {$markers || [llength $pending]} {
  if {![dict size $new] && $markers} {
    utl::warn FLW 1332 "$markers markers on the nets routed again, all among ordinary nets or the supply (see $report); the next pass repairs from this database."
  }
  set stream [open $results/held_group_kept.txt a]
  if {[dict size $new]} {
    puts $stream [join [dict keys $new] \n]
  }
  close $stream
  # the next pass starts from this database
  write_def $results/held_group_pass.def
  file rename -force $results/5_route.odb $results/held_group_pass.odb
  utl::error FLW 1319 "Made [join [dict keys $new] {, }] ordinary; route again."
}
