set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design lock_rule_start.odb lock_rule_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QN net of an aligner register of one lane; every flop is an SDFHx1, so the net carries the
# register's inverse
proc register_qn {lane register} {
  set name [string map {[ \\[ ] \\]} "g_lane\[$lane\].u_align.$register"]\$_DFF_P_
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1300 "No register $name."
  }
  return [[$inst findITerm QN] getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# the lock term, lane by lane
# The rule adds "lock without the memory form" to the software flag. Lock, memory form, lookup and
# the software flag all come from AT registers a cycle ahead of the template, so the term is folded
# into the software flag's own input of the gate that merges the template's pass: that gate's late
# input from the macro keeps its cell and arc, and the new cells sit on the register side only.
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set term_master [[ord::get_db] findMaster OA31x2_ASAP7_75t_L]
set touched {}
set added {}
foreach lane {0 1 2 3} {
  set software [register_qn $lane {flags[0]}]
  set lookup [register_qn $lane lookup]
  set lock [register_qn $lane prefix_lock]
  set memory [register_qn $lane memory_form]

  # the software flag has one functional load besides the scan path, which also reads lookup
  set merges {}
  foreach iterm [$software getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && ![$master isSequential] && ![string match DLL* [$master getName]]} {
      lappend merges $iterm
    }
  }
  if {[llength $merges] != 1} {
    utl::error FLW 1301 "Lane $lane: the software flag has [llength $merges] functional loads, expected 1."
  }
  set merge_pin [lindex $merges 0]
  set merge [$merge_pin getInst]
  set reads_lookup 0
  foreach iterm [$merge getITerms] {
    if {[$iterm getNet] eq $lookup} {
      set reads_lookup 1
    }
  }
  if {!$reads_lookup} {
    utl::error FLW 1302 "Lane $lane: [$merge getName] does not read lookup."
  }
  utl::info FLW 1303 "Lane $lane: [$merge getName] ([[$merge getMaster] getName]) pin [[$merge_pin getMTerm] getName] takes the lock term."

  # ~software & (~lookup | ~lock | memory_form), from the registers' inverted outputs
  set memory_true [new_net lock_rule_${lane}_memory_form]
  set checked [new_net lock_rule_${lane}_software]
  set inverter [odb::dbInst_create $block $inverter_master lock_rule_${lane}_inverter]
  set term [odb::dbInst_create $block $term_master lock_rule_${lane}_term]
  [$inverter findITerm A] connect $memory
  [$inverter findITerm Y] connect $memory_true
  [$term findITerm A1] connect $lookup
  [$term findITerm A2] connect $lock
  [$term findITerm A3] connect $memory_true
  [$term findITerm B1] connect $software
  [$term findITerm Y] connect $checked
  $merge_pin disconnect
  $merge_pin connect $checked

  foreach inst [list $inverter $term] {
    $inst setLocation {*}[$merge getLocation]
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
  lappend touched $software $lookup $lock $memory $memory_true $checked
}
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 1304 "[$inst getName]/[[$iterm getMTerm] getName] is unconnected."
    }
  }
}

# room for the new cells
# Fill and decap cells within 3 um and one row of each merge gate are removed, and every other
# cell is locked, so legalisation can place only the new cells and only into that room.
set fill_masters $::env(FILL_CELLS)
set removed {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set x_low [expr {$x - 3 * $dbu}]
  set x_high [expr {$x + 3 * $dbu}]
  set y_low [expr {$y - round(0.3 * $dbu)}]
  set y_high [expr {$y + round(0.57 * $dbu)}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
}
utl::info FLW 1305 "[llength $removed] fill cells removed around the merge gates."

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  utl::info FLW 1306 "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation]."
}
utl::info FLW 1307 "Placement violations: [check_placement -verbose]."

# wires of the changed nets are laid again
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1308 "[llength $touched] nets whose connections changed: [join [lmap net $touched {$net getName}] {, }]."

# The router walks the whole die in every pass and repairs whatever it finds, so every other net
# is held as special wiring, a fixed obstacle that neither router touches, and only the changed
# nets are routed. The held nets keep their own wires, and the special copies are removed after.
# Where the router is left with a violation against a held net, that net is released and routed
# again too, since it cannot rip up a fixed wire (a trial ended with two M2 shorts).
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

# patch rectangles of every net in wire order, from the start database's DEF, since the wire
# decoder returns their offsets to C++ callers only
set rects {}
set def [open $::env(RESULTS_DIR)/lock_rule_start.def]
while {[gets $def line] >= 0 && ![string match "NETS *" $line]} {}
while {[gets $def line] >= 0 && ![string match "END NETS*" $line]} {
  regexp {^\s*- (\S+)} $line -> name
  foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
    dict lappend rects $name [list $x1 $y1 $x2 $y2]
  }
}
close $def

# the held nets' global-route guides are set aside, since the detailed router reads every guide
set held {}
set guides {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    hold_as_special $net [wire_shapes $net [expr {[dict exists $rects [$net getName]] ? [dict get $rects [$net getName]] : {}}]]
    lappend held $net
    set net_guides {}
    foreach guide [$net getGuides] {
      lappend net_guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides $net $net_guides
    $net clearGuides
  }
}
utl::info FLW 1312 "[llength $held] routed nets held as special wiring, [llength $touched] routed again."

proc restore_guides {net net_guides} {
  foreach entry $net_guides {
    lassign $entry layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

proc release {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

global_route -verbose
for {set round 1} {1} {incr round} {
  set report $::env(REPORTS_DIR)/lock_rule_drc_$round.rpt
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 24 -verbose 1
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
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && [dict exists $guides $net]} {
          dict set blocking $net 1
        }
      }
    }
  }
  utl::info FLW 1315 "Round $round: $violations violations, [dict size $blocking] against held nets."
  if {$violations == 0} {
    break
  }
  if {$round == 4} {
    utl::error FLW 1316 "The ECO's routing ends with $violations violations (see $report)."
  }
  foreach net [dict keys $blocking] {
    release $net
    odb::dbWire_destroy [$net getWire]
    restore_guides $net [dict get $guides $net]
    dict unset guides $net
    lappend touched $net
    utl::info FLW 1317 "[$net getName] is released and routed again."
  }
}

dict for {net net_guides} $guides {
  release $net
  restore_guides $net $net_guides
}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1309 "[$net getName] has no wires after the ECO's routing."
  }
}

filler_placement -prefix LOCK_RULE_FILL_ $fill_masters
utl::info FLW 1310 "Placement violations after fill: [check_placement -verbose]."
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 1311 "The ECO session took [expr {[clock seconds] - $started}] s."
