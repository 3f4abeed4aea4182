source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]

# the tree as the builder left it, for work on the steps below without building it again
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# long tree wires
# the tree builder left two leaf buffers of the register tree 113 and 126 um from their
# drivers, and the fetch buffer behind one of them was clocked 44 ps after the mean at the slow
# corner and over 100 ps at the fast one, where wire delay does not scale; repeaters on every
# tree wire over 60 um keep the port registers near the mean at both corners
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement
sta::worst_slack_cmd max

# trunk
# the repair strings three or four repeaters of mixed strength on the 120 um from the south pin to
# the roots of the gate and register trees, 94 to 117 ps at the slow corner (route-11); they give
# way to a chain on the straight path, up from the pin and then across, of the count and strength
# that bring the roots' outputs earliest, so that the slew of the long wire counts. A strong first
# buffer loses, since the port's driver sees its input.
set port_net [[$block findBTerm clk] getNet]
set trunk_nets {}
set roots {}
set queue [list $port_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(wire|max_length|split)[0-9]+$} [$inst getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      lappend roots $iterm
    }
  }
}
foreach iterm $roots {
  $iterm disconnect
}
foreach net [lrange $trunk_nets 1 end] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

set root_x 0.0
set root_y 0.0
foreach iterm $roots {
  lassign [box_center [[$iterm getInst] getBBox]] x y
  set root_x [expr {$root_x + $x / [llength $roots]}]
  set root_y [expr {$root_y + $y / [llength $roots]}]
}
lassign [box_center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set trunk_length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]

proc trunk_point {distance} {
  upvar pin_x pin_x pin_y pin_y root_x root_x root_y root_y
  set rise [expr {abs($root_y - $pin_y)}]
  if {$distance <= $rise} {
    return [list $pin_x [expr {$root_y > $pin_y ? $pin_y + $distance : $pin_y - $distance}]]
  }
  set across [expr {$distance - $rise}]
  return [list [expr {$root_x > $pin_x ? $pin_x + $across : $pin_x - $across}] $root_y]
}

set trunk_buffers {}
proc build_trunk {count master} {
  upvar block block dbu dbu port_net port_net roots roots trunk_buffers trunk_buffers trunk_length trunk_length
  upvar pin_x pin_x pin_y pin_y root_x root_x root_y root_y
  foreach inst $trunk_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set trunk_buffers {}
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    lassign [trunk_point [expr {$index == 0 ? 1.0 : $trunk_length * $index / $count}]] x y
    set inst [odb::dbInst_create $block $master clock_trunk_$index]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_net_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk_buffers $inst
  }
  foreach iterm $roots {
    $iterm connect $net
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest 0.0
  foreach iterm $roots {
    set output [[$iterm getInst] getFirstOutput]
    set latest [expr {max($latest, [clock_arrival "[[$iterm getInst] getName]/[[$output getMTerm] getName]" slow])}]
  }
  return $latest
}

set best ""
foreach count {1 2} {
  foreach name {BUFx12f BUFx16f} {
    set arrival [build_trunk $count [clock_master $name]]
    utl::info FLW 981 [format "Trunk of %d %s: root outputs at %.1f ps." $count $name $arrival]
    if {$best eq "" || $arrival < [lindex $best 2]} {
      set best [list $count $name $arrival]
    }
  }
}
lassign $best count name arrival
build_trunk $count [clock_master $name]
utl::info FLW 982 [format "Trunk of %d %s over %.0f um to %d roots, root outputs at %.1f ps." $count $name \
  $trunk_length [llength $roots] $arrival]

# gated branch balance
# the tree builder balances clock gates against the free registers coarsely, and a gated
# branch that arrives early takes its lead from the port budgets, which count from the mean
# arrival; such a branch gets a buffer in front of its clock gate in each pass, measured against
# the mean before the first
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc branch_arrivals {} {
  set arrivals {}
  dict for {inst arrival} [register_arrivals slow] {
    dict lappend arrivals [clock_gate_of $inst] $arrival
  }
  return $arrivals
}

set balance_master [clock_master BUFx4]
set early_limit 10.0
set balance_buffers 0
set mean ""
for {set pass 0} {$pass < 3} {incr pass} {
  set arrivals [branch_arrivals]
  if {$mean eq ""} {
    set all [concat {*}[dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  }
  set inserted 0
  dict for {gate times} $arrivals {
    set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$gate eq "" || $early < $early_limit} {
      continue
    }
    clock_buffer_before $gate $balance_master clock_balance_$balance_buffers
    utl::info FLW 965 [format "Pass %d: %s arrives %.1f ps before the mean of %.1f ps." $pass \
      [$gate getName] $early $mean]
    incr balance_buffers
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
utl::info FLW 966 "Inserted $balance_buffers buffers ahead of clock gates."

source [file join [file dirname [info script]] port_window.tcl]

# ungated tree, as the steps above left it
set tree [clock_tree_nets]

# macro pairs
# the two macros of a pair face each other across their channel, with the clock pins at the
# outer end, so one buffer there clocks both
set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_center [[$inst findITerm clk] getBBox]] x y
  set joined 0
  foreach index [lsearch -all $groups *] {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($group_x - $x) < 10.0 && abs($group_y - $y) < 10.0} {
      lset groups $index [list [expr {($group_x + $x) / 2.0}] [expr {($group_y + $y) / 2.0}] [concat $members $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y [list $inst]]
  }
}

# registers that drive the macro inputs, found through their combinational fan-in
proc input_registers {insts} {
  set found {}
  set seen {}
  set stack {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$driver getName] 1
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# early macro branch
# each pair is clocked 25 ps ahead of the registers that drive its inputs, to cover the
# macro's 50 ps hold; a tap buffer beside the driver of a tree net that feeds no register
# drives the wire to a buffer beside the pins, so the tree itself takes one buffer input as
# its only extra load; the delay of the two buffers and the wire is measured after each choice,
# and the choice is made again with it
set buffer_master [clock_master BUFx12]
set lead 25.0
set radius 250.0
set tolerance 8.0
set index 0
set branches {}
foreach group $groups {
  lassign $group x y members
  set arrivals {}
  foreach name [input_registers $members] {
    set arrival [clock_arrival $name/CLK slow]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 960 "No clocked register drives [[lindex $members 0] getName]."
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach inst $members {
    [$inst findITerm clk] connect $net
  }

  set tap [odb::dbInst_create $block $buffer_master macro_clock_tap_$index]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_tap_net_$index]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  lappend branches [list $tap $members $target $x $y 40.0 1e9]
  incr index
}

set closest {}
for {set pass 0} {$pass < 6} {incr pass} {
  set updated {}
  set changed 0
  foreach branch $branches {
    lassign $branch tap members target x y delay miss
    if {$miss >= $tolerance} {
      set best ""
      foreach candidate $tree {
        lassign $candidate net driver_name driver_x driver_y arrival leaf
        set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$arrival eq "" || $leaf || $length > $radius} {
          continue
        }
        set candidate_miss [expr {abs($arrival + [clock_wire_delay $length] + $delay - $target)}]
        if {$best eq "" || $candidate_miss < $best_miss} {
          set best $candidate
          set best_miss $candidate_miss
        }
      }
      if {$best eq ""} {
        utl::error FLW 964 "No tree net within $radius um of [$tap getName]."
      }
      lassign $best net driver_name driver_x driver_y
      set input [$tap findITerm A]
      if {[$input getNet] eq $net} {
        lappend updated [concat $branch [list [$tap getLocation]]]
        continue
      }
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      incr changed
      $tap setLocation [expr {round($driver_x * $dbu)}] [expr {round($driver_y * $dbu)}]
      set branch [lreplace $branch end-1 end $delay 1e9]
    }
    lappend updated [concat $branch [list [$tap getLocation]]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set branches {}
  set worst 0.0
  foreach branch $updated {
    lassign $branch tap members target x y delay miss location
    set actual [clock_arrival "[[lindex $members 0] getName]/clk" slow]
    set net [[$tap findITerm A] getNet]
    set driver_arrival [clock_arrival "[$tap getName]/A" slow]
    lassign $location tap_x tap_y
    set length [expr {abs($tap_x / double($dbu) - $x) + abs($tap_y / double($dbu) - $y)}]
    utl::info FLW 961 [format "Pass %d: %s from %s, target %.1f ps, arrival %.1f ps." $pass \
      [$tap getName] [$net getName] $target $actual]
    set miss [expr {abs($actual - $target)}]
    set worst [expr {max($worst, $miss)}]
    if {![dict exists $closest [$tap getName]] || $miss < [lindex [dict get $closest [$tap getName]] 1]} {
      dict set closest [$tap getName] [list $net $miss $location]
    }
    lappend branches [list $tap $members $target $x $y \
      [expr {$actual - $driver_arrival - [clock_wire_delay $length]}] $miss]
  }
  if {$worst < $tolerance || !$changed} {
    break
  }
}

# the closest choice of any pass stands
foreach branch $branches {
  lassign $branch tap members target
  lassign [dict get $closest [$tap getName]] net miss location
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
    $tap setLocation {*}$location
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach branch $branches {
  lassign $branch tap members target
  set actual [clock_arrival "[[lindex $members 0] getName]/clk" slow]
  utl::info FLW 963 [format "%s from %s, arrival %.1f ps against %.1f ps." [$tap getName] \
    [[[$tap findITerm A] getNet] getName] $actual $target]
}

# timing after the tree
# the port budgets count from the mean clock arrival, so the constraints are read again now that
# the tree is built
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)

# the flow leaves the scan enable free, so that repair buffers its net and times the shift
# paths too; sign-off holds it in each mode by case analysis
unset_case_analysis [get_ports scan_en]

# a scan input reaches its chain's first flop by one wire, so the estimate's error eats the whole
# hold margin (route-5: +15 ps in the flow, -3.8 ps at sign-off); the flow alone gives these
# inputs 20 ps more hold margin, which later stages read from the written SDC
set_input_delay {*}$outside -min -20 [get_ports {scan_in[*]}]

estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_repair.tcl]
hold_repair
detailed_placement
utl::info FLW 962 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
global_connect

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
timing_report $report
report_clock_skew -digits 1 >> $report
