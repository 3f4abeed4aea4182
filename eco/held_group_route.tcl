set started [clock seconds]

# The first pass starts from the edit's database, where the nets whose connections changed have no
# wires. Each later pass starts from the database that the previous pass assembled, in which every
# net has its wires, and repairs it.
set results $::env(RESULTS_DIR)
if {[file exists $results/held_group_pass.odb]} {
  set base held_group_pass
  set base_def $results/held_group_pass.def
} else {
  set base held_group_edit
  set base_def $results/held_group_start.def
}
# neither router reads timing, so the session reads the database alone
read_db $results/$base.odb
set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# Ordinary nets: those whose connections changed (signal nets without wires in the first pass),
# those that an earlier pass changed, and the neighbours that an earlier pass found in a violation
# with them. Each keeps the wires it has, so the router sees it and may move it.
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set regular $net 1
  }
}
set routed_file $results/held_group_routed.txt
set kept_file $results/held_group_kept.txt
foreach name [concat [read_names $routed_file] [read_names $kept_file]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1327 "Net $name of an earlier pass is not a routed net of $base.odb."
  }
  dict set regular $net 1
}
utl::info FLW 1320 "Pass from $base.odb: [dict size $regular] ordinary nets: [join [lmap net [dict keys $regular] {$net getName}] {, }]."

# The router walks the whole die in every pass and repairs whatever it finds (on the whole database
# it took 23 minutes a pass and found 259 violations away from the edit), so every other net is
# held as special wiring, a fixed obstacle that neither router touches. The router does not check
# corner spacing against special wiring, so a neighbour that sign-off's check finds in such a
# marker is made an ordinary net in the next pass.
proc wire_shapes {net rects} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $previous] && !$virtual} {
        lassign $previous x0 y0 extension0
        set half [expr {$width / 2}]
        if {$x0 == $x && $y0 != $y} {
          set low [expr {min($y0, $y)}]
          set high [expr {max($y0, $y)}]
          set low_extension [expr {$y0 < $y ? $extension0 : $extension}]
          set high_extension [expr {$y0 < $y ? $extension : $extension0}]
          lappend shapes [list $layer [expr {$x - $half}] [expr {$low - $low_extension}] \
            [expr {$x + $half}] [expr {$high + $high_extension}]]
        } elseif {$y0 == $y && $x0 != $x} {
          set low [expr {min($x0, $x)}]
          set high [expr {max($x0, $x)}]
          set low_extension [expr {$x0 < $x ? $extension0 : $extension}]
          set high_extension [expr {$x0 < $x ? $extension : $extension0}]
          lappend shapes [list $layer [expr {$low - $low_extension}] [expr {$y - $half}] \
            [expr {$high + $high_extension}] [expr {$y + $half}]]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      lassign $previous x y
      lappend shapes [list [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}] $x $y]
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous [list $x $y [expr {$width / 2}]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {![llength $rects]} {
        utl::error FLW 1314 "[$net getName] has more patch rectangles than its DEF."
      }
      lassign $previous x y
      lassign [lindex $rects 0] x1 y1 x2 y2
      set rects [lrange $rects 1 end]
      lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  if {[llength $rects]} {
    utl::error FLW 1313 "[$net getName]: [llength $rects] patch rectangles of the DEF are not in its wire."
  }
  return $shapes
}

proc hold_as_special {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}$shape NONE
  }
  $net setSpecial
}

# patch rectangles of every net in wire order, from a DEF, since the wire decoder returns their
# offsets to C++ callers only
proc def_rects {path} {
  set rects {}
  set def [open $path]
  while {[gets $def line] >= 0 && ![string match "NETS *" $line]} {}
  while {[gets $def line] >= 0 && ![string match "END NETS*" $line]} {
    regexp {^\s*- (\S+)} $line -> name
    foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend rects $name [list $x1 $y1 $x2 $y2]
    }
  }
  close $def
  return $rects
}


# shapes with layer and via names, comparable between sessions
proc wire_shapes_named {net rects} {
  return [lmap shape [wire_shapes $net $rects] {lreplace $shape 0 0 [[lindex $shape 0] getName]}]
}

# the base database's DEF gives the patch rectangles of its wires
set rects [def_rects $base_def]
proc net_rects {rects net} {
  return [expr {[dict exists $rects [$net getName]] ? [dict get $rects [$net getName]] : {}}]
}

# the ordinary nets' shapes before routing, to find the ones that the router changed
set before {}
foreach net [dict keys $regular] {
  if {[$net getWire] ne "NULL"} {
    dict set before $net [lsort [wire_shapes_named $net [net_rects $rects $net]]]
  }
}

# the held nets lose their global-route guides, since the detailed router reads every guide; this
# session's database is not written
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $regular $net]} {
    hold_as_special $net [wire_shapes $net [net_rects $rects $net]]
    dict set held $net 1
    $net clearGuides
  }
}
utl::info FLW 1312 "[dict size $held] routed nets held as special wiring, [dict size $regular] ordinary."

global_route -verbose
set report $::env(REPORTS_DIR)/held_group_drc.rpt
detailed_route -output_drc $report -output_maze $results/maze.log -droute_end_iter 10 \
  -no_pin_access -verbose 1

# A violation against a held net can't be mended, since the router can't move a fixed wire (the
# first pass ends with two M2 shorts at new pins), so such a net is written down for the rule check
# session, which makes it an ordinary net of the next pass.
set blocking {}
set violations 0
set lines {}
if {[file exists $report]} {
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
}
foreach line $lines {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    incr violations
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $held [$block findNet $name]]} {
        dict set blocking $name 1
      }
    }
  }
}
utl::info FLW 1315 "$violations violations after routing, [dict size $blocking] against held nets."
set stream [open $results/held_group_pending.txt w]
puts -nonewline $stream [join [dict keys $blocking] \n]
close $stream

# The router writes back every net it read, and the held ones come back without wires, so the
# wires of the ordinary nets that it changed are copied into the base database, where every other
# wire is as it was.
write_def $results/held_group_routed.def
set routed_rects [def_rects $results/held_group_routed.def]
set changed {}
foreach net [dict keys $regular] {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1309 "[$net getName] has no wires after the ECO's routing."
  }
  set after [lsort [wire_shapes_named $net [net_rects $routed_rects $net]]]
  if {![dict exists $before $net] || [dict get $before $net] ne $after} {
    lappend changed $net
  }
}

set edit [odb::dbDatabase_create]
odb::read_db $edit $results/$base.odb
set edit_block [[$edit getChip] getBlock]
set edit_tech [$edit getTech]

proc copy_wire {net target_block target_tech rects} {
  set target [$target_block findNet [$net getName]]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set junctions {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$target_tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      if {$op == $odb::dbWireDecoder_PATH} {
        $encoder newPath $layer $type
      } else {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        if {$op == $odb::dbWireDecoder_JUNCTION} {
          $encoder newPathJunction $junction $layer $type
        } elseif {$op == $odb::dbWireDecoder_SHORT} {
          $encoder newPathShort $junction $layer $type
        } else {
          $encoder newPathVirtualWire $junction $layer $type
        }
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$target_tech findVia [[$decoder getTechVia] getName]]
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$target_block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} {
        utl::error FLW 1322 "Via [[$decoder getVia] getName] of [$net getName] is not in the edit's database."
      }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {![llength $rects]} {
        utl::error FLW 1323 "[$net getName] has more patch rectangles than its DEF."
      }
      $encoder addRect {*}[lindex $rects 0]
      set rects [lrange $rects 1 end]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      $encoder addITerm [[$target_block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      utl::error FLW 1324 "[$net getName] has a non-default rule, which the copy does not carry."
    }
  }
  $encoder end
  if {[llength $rects]} {
    utl::error FLW 1325 "[$net getName]: [llength $rects] patch rectangles of the DEF are not in its wire."
  }
}

foreach net $changed {
  copy_wire $net $edit_block $edit_tech [net_rects $routed_rects $net]
}
utl::info FLW 1326 "[llength $changed] nets changed by this pass, copied into $base.odb: [join [lmap net $changed {$net getName}] {, }]."
set names [lsort -unique [concat [read_names $routed_file] [lmap net $changed {$net getName}]]]
set stream [open $routed_file w]
puts $stream [join $names \n]
close $stream
utl::info FLW 1328 "[llength $names] nets routed again since the start."
odb::write_db $edit $results/5_route.odb
file copy -force $results/held_group_edit.sdc $results/5_route.sdc
utl::info FLW 1321 "The routing took [expr {[clock seconds] - $started}] s."
