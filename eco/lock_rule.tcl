set started [clock seconds]
# the edit reads no timing, so the session reads the database alone
read_db $::env(RESULTS_DIR)/lock_rule_start.odb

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

# wires of the changed nets are laid again in the routing session
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1308 "[llength $touched] nets whose connections changed: [join [lmap net $touched {$net getName}] {, }]."

# gaps left by the removed fill are filled again; fill has no signal pins, so routing is unaffected
filler_placement -prefix LOCK_RULE_FILL_ $fill_masters
utl::info FLW 1310 "Placement violations after fill: [check_placement -verbose]."

# pin access while every net is an ordinary one; the routing session reads it from the database
pin_access -verbose 1
write_db $::env(RESULTS_DIR)/lock_rule_edit.odb
file copy -force $::env(RESULTS_DIR)/lock_rule_start.sdc $::env(RESULTS_DIR)/lock_rule_edit.sdc
utl::info FLW 1311 "The edit took [expr {[clock seconds] - $started}] s."
