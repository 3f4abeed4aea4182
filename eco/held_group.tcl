set started [clock seconds]
# the edit reads no timing, so the session reads the database alone
read_db $::env(RESULTS_DIR)/held_group_start.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the database keeps the netlist's escaped brackets in names
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1340 "No instance $name."
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1341 "Net [$net getName] has no driving pin."
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1342 "[$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

# QN net of a register and, where the netlist has it, the net of the register's own value; every
# flop is an SDFHx1, so QN carries the inverse and the value net is an inverter's output
proc register_nets {register} {
  set flop [find_inst $register]
  set inverse [pin_net $flop QN]
  set value_name [lindex [split $register \$] 0]
  set value [[ord::get_db_block] findNet [db_name $value_name]]
  if {$value ne "NULL"} {
    set inverter [[driver $value] getInst]
    if {![string match INV* [[$inverter getMaster] getName]] || [pin_net $inverter A] ne $inverse} {
      utl::error FLW 1343 "Net $value_name is not the inverse of [$flop getName]/QN."
    }
  }
  return [list $inverse $value]
}

# fetch_ready's gate, through the buffers to the port
# The credit and ready cone ends in an AOI21 whose A1 is "more than GROUPS + 1 owed" from the owed
# registers alone, A2 the late term of the window that ends now, and B reset or a full queue.
set net [[$block findBTerm fetch_ready] getNet]
set gate [[driver $net] getInst]
while {[string match BUF* [[$gate getMaster] getName]]} {
  set gate [[driver [pin_net $gate A]] getInst]
}
if {![string match AOI21* [[$gate getMaster] getName]]} {
  utl::error FLW 1344 "fetch_ready is driven through buffers by [$gate getName] ([[$gate getMaster] getName]), not an AOI21."
}
set over [pin_net $gate A1]
set stop [pin_net $gate B]
utl::info FLW 1345 "fetch_ready gate [$gate getName] ([[$gate getMaster] getName]) at [$gate getLocation]: A1 [$over getName], A2 [[pin_net $gate A2] getName], B [$stop getName]."

set owed {}
foreach bit {0 1 2 3 4} {
  lappend owed [register_nets "u_fetch.owed\[$bit\]\$_SDFF_PP0_"]
}
set spent {}
foreach bit {0 1 2} {
  lappend spent [register_nets "u_marker.spent\[$bit\]\$_SDFFE_PP0P_"]
}
foreach bit {0 1 2 3} {
  if {[lindex $owed $bit 1] eq "NULL"} {
    utl::error FLW 1346 "No net of owed\[$bit\]'s own value."
  }
}
foreach bit {1 2} {
  if {[lindex $spent $bit 1] eq "NULL"} {
    utl::error FLW 1346 "No net of spent\[$bit\]'s own value."
  }
}

# A1 must be (owed[1] & owed[2]) | owed[3] | owed[4], that is owed > 5
set over_gate [[driver $over] getInst]
set over_inputs [list [pin_net $over_gate A1] [pin_net $over_gate A2]]
set high_gate [[driver [pin_net $over_gate B]] getInst]
set high_inputs [list [pin_net $high_gate A] [pin_net $high_gate B]]
if {![string match AO21* [[$over_gate getMaster] getName]] ||
    [lsort $over_inputs] ne [lsort [list [lindex $owed 1 1] [lindex $owed 2 1]]] ||
    ![string match NAND2* [[$high_gate getMaster] getName]] ||
    [lsort $high_inputs] ne [lsort [list [lindex $owed 3 0] [lindex $owed 4 0]]]} {
  utl::error FLW 1347 "[$over getName] is not owed > 5 from the owed registers."
}

# the group held in the output buffer: its registered ready's QN, taken from the buffer tree that
# already carries it, at the net whose loads are nearest the gate
set ready_flop [find_inst "u_out.in_ready\$_SDFF_PP1_"]
set held_nets [list [pin_net $ready_flop QN]]
set index 0
while {$index < [llength $held_nets]} {
  foreach iterm [[lindex $held_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend held_nets [pin_net $inst Y]
    }
  }
  incr index
}
lassign [$gate getLocation] gate_x gate_y
set best {}
foreach candidate $held_nets {
  foreach iterm [$candidate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
}
set held [lindex $best 0]
utl::info FLW 1348 "Held group from [$held getName], [llength $held_nets] nets in the buffer tree of [$ready_flop getName]/QN."

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name location pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

# the new term, a limit one lower while a group is held
# With the held group, ready needs owed <= 4 and, for the window that ends now, owed - left + 1 <= 4.
# The first moves A1 to owed > 4. The second adds "held and owed - left + 1 = 5" to B, gated by the
# new A1 so that it only acts where A1 already blocks the early term; A2, the late path, keeps its
# net and arc. With left = 4 - spent in three bits, owed - left + 1 = 5 is owed = left + 4, which
# is owed[4] low, owed[3] = left[2] = ~owed[2], owed[1] = left[1] and owed[0] = left[0].
lassign [lindex $owed 0] owed_0_inverse owed_0
lassign [lindex $owed 1] owed_1_inverse owed_1
lassign [lindex $owed 2] owed_2_inverse owed_2
lassign [lindex $owed 3] owed_3_inverse owed_3
set owed_4_inverse [lindex $owed 4 0]
set spent_0_inverse [lindex $spent 0 0]
lassign [lindex $spent 1] spent_1_inverse spent_1
set spent_2 [lindex $spent 2 1]

set bits_location [[find_inst "u_fetch.owed\[0\]\$_SDFF_PP0_"] getLocation]
set gate_location [$gate getLocation]
set names {bit_0 left_1 bit_1 spent_any left_2 bit_3 bit_2 equal over_new stop_new}
foreach name $names {
  set nets($name) [new_net held_group_$name]
}
set added {}
lappend added [new_cell XOR2x1_ASAP7_75t_L held_group_bit_0_gate $bits_location \
  [list A $owed_0 B $spent_0_inverse Y $nets(bit_0)]]
lappend added [new_cell XNOR2x1_ASAP7_75t_L held_group_left_1_gate $bits_location \
  [list A $spent_1 B $spent_0_inverse Y $nets(left_1)]]
lappend added [new_cell XNOR2x1_ASAP7_75t_L held_group_bit_1_gate $bits_location \
  [list A $owed_1 B $nets(left_1) Y $nets(bit_1)]]
lappend added [new_cell NAND2x1_ASAP7_75t_L held_group_spent_any_gate $bits_location \
  [list A $spent_1_inverse B $spent_0_inverse Y $nets(spent_any)]]
lappend added [new_cell XNOR2x1_ASAP7_75t_L held_group_left_2_gate $bits_location \
  [list A $spent_2 B $nets(spent_any) Y $nets(left_2)]]
lappend added [new_cell XNOR2x1_ASAP7_75t_L held_group_bit_3_gate $bits_location \
  [list A $owed_3 B $nets(left_2) Y $nets(bit_3)]]
lappend added [new_cell XOR2x1_ASAP7_75t_L held_group_bit_2_gate $bits_location \
  [list A $owed_3 B $owed_2 Y $nets(bit_2)]]
lappend added [new_cell AND5x1_ASAP7_75t_L held_group_equal_gate $bits_location \
  [list A $owed_4_inverse B $nets(bit_3) C $nets(bit_2) D $nets(bit_1) E $nets(bit_0) Y $nets(equal)]]
lappend added [new_cell AO31x2_ASAP7_75t_L held_group_over_gate $gate_location \
  [list A1 $held A2 $owed_2 A3 $owed_0 B $over Y $nets(over_new)]]
lappend added [new_cell AO31x2_ASAP7_75t_L held_group_stop_gate $gate_location \
  [list A1 $nets(over_new) A2 $held A3 $nets(equal) B $stop Y $nets(stop_new)]]
[$gate findITerm A1] disconnect
[$gate findITerm A1] connect $nets(over_new)
[$gate findITerm B] disconnect
[$gate findITerm B] connect $nets(stop_new)

global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 1349 "[$inst getName]/[[$iterm getMTerm] getName] is unconnected."
    }
  }
}

# room for the new cells
# Fill and decap cells within 5 um and two rows of each new cell are removed, and every other cell
# is locked, so legalisation can place only the new cells and only into that room.
set fill_masters $::env(FILL_CELLS)
set removed {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set x_low [expr {$x - 5 * $dbu}]
  set x_high [expr {$x + 5 * $dbu}]
  set y_low [expr {$y - round(0.57 * $dbu)}]
  set y_high [expr {$y + round(0.84 * $dbu)}]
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
utl::info FLW 1350 "[llength $removed] fill cells removed around the new cells."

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
  utl::info FLW 1351 "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation]."
}
utl::info FLW 1352 "Placement violations: [check_placement -verbose]."

# wires of the changed nets are laid again in the routing session
set touched [list $over $stop $held $owed_0 $owed_1 $owed_2 $owed_3 $owed_4_inverse $spent_0_inverse \
  $spent_1_inverse $spent_1 $spent_2]
foreach name $names {
  lappend touched $nets($name)
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1353 "[llength $touched] nets whose connections changed: [join [lmap net $touched {$net getName}] {, }]."

# gaps left by the removed fill are filled again; fill has no signal pins, so routing is unaffected
filler_placement -prefix HELD_GROUP_FILL_ $fill_masters
utl::info FLW 1354 "Placement violations after fill: [check_placement -verbose]."

# pin access while every net is an ordinary one; the routing session reads it from the database
pin_access -verbose 1
write_db $::env(RESULTS_DIR)/held_group_edit.odb
file copy -force $::env(RESULTS_DIR)/held_group_start.sdc $::env(RESULTS_DIR)/held_group_edit.sdc
utl::info FLW 1355 "The edit took [expr {[clock seconds] - $started}] s."
