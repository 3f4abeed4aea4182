source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc box_center {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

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

# ungated tree
# only buffers are followed from the clock port, so every net found carries the free clock;
# nets that reach registers or clock gates directly are marked, since a load there would move
# the registers too. Each net is listed with its driver, the driver's place and its arrival at
# the slow and fast corners.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set tree {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver_name clk
    set driver_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set driver_box [$inst getBBox]
      } elseif {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 1
      }
    }
    lappend tree [list $net $driver_name {*}[box_center $driver_box] [clock_arrival $driver_name slow] \
      $leaf [clock_arrival $driver_name fast]]
  }
  return $tree
}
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
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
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

# M5 wire from the tap to the buffer at the pins, in ps for a length in um
proc tap_wire_delay {length} {
  return [expr {0.05 * $length + 0.00166 * $length * $length}]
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
        set candidate_miss [expr {abs($arrival + [tap_wire_delay $length] + $delay - $target)}]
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
      [expr {$actual - $driver_arrival - [tap_wire_delay $length]}] $miss]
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

set balance_master [$db findMaster BUFx4_ASAP7_75t_L]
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

# port register window
# the port budgets count from the mean clock arrival, and sign-off holds the registers on port
# paths to 30 ps of it at every corner. The tree builder left a cluster of fetch, marker and
# reset registers 51 to 60 ps after the mean at the slow corner and 43 to 50 ps at the fast one,
# and output registers up to 32 ps before it (run route-6 trial). A leaf buffer whose port
# registers are late moves to the tree net that brings them nearest the mean at both corners,
# predicted from that net's arrival and the new wire; one whose port registers are early gets a
# buffer in front of it. Each pass measures again.

# registers reached from the ports through logic alone; the clock and the scan enable, which
# reach every register, are left out
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getName]]} {
      continue
    }
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getName]]} {
      continue
    }
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# offsets from the mean of every register at one corner: {mean {inst offset ...}}
proc port_offsets {registers corner} {
  set all [dict values [register_arrivals $corner]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets {}
  foreach inst $registers {
    set arrival [clock_arrival "[$inst getName]/CLK" $corner]
    if {$arrival ne ""} {
      dict set offsets $inst [expr {$arrival - $mean}]
    }
  }
  return [list $mean $offsets]
}

# the buffer or gate that drives a register's clock pin
proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# nets below a buffer, which it may not be hung from
proc nets_below {buffer} {
  set below {}
  set queue [list [[$buffer findITerm Y] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set below [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $below
}

set port_regs [port_registers]
utl::info FLW 970 "[llength $port_regs] registers lie on port paths."
set window_late 15.0
set window_early -15.0
set window_radius 80.0
set window_master [$db findMaster BUFx4_ASAP7_75t_L]
set window_moves 0
set window_buffers 0
for {set pass 0} {$pass < 5} {incr pass} {
  # worst late and early offset of the port registers behind each driver, over both corners
  set leaves {}
  foreach corner {slow fast} {
    lassign [port_offsets $port_regs $corner] mean offsets
    set low 1e9
    set high -1e9
    dict for {inst offset} $offsets {
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      set driver [clock_driver $inst]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set key [$driver getName]
      if {![dict exists $leaves $key]} {
        dict set leaves $key [dict create driver $driver slow_high -1e9 slow_low 1e9 fast_high -1e9 fast_low 1e9]
      }
      if {$offset > [dict get $leaves $key ${corner}_high]} {
        dict set leaves $key ${corner}_high $offset
      }
      if {$offset < [dict get $leaves $key ${corner}_low]} {
        dict set leaves $key ${corner}_low $offset
      }
    }
    utl::info FLW 971 [format "Pass %d, %s corner: port registers from %.1f to %.1f ps about the mean of %.1f ps." \
      $pass $corner $low $high $mean]
  }
  if {$pass == 4} {
    break
  }
  set tree [clock_tree_nets]
  set ungated {}
  foreach candidate $tree {
    dict set ungated [[lindex $candidate 0] getName] 1
  }
  set changed 0
  dict for {key leaf} $leaves {
    set driver [dict get $leaf driver]
    set high [expr {max([dict get $leaf slow_high], [dict get $leaf fast_high])}]
    set low [expr {min([dict get $leaf slow_low], [dict get $leaf fast_low])}]
    if {$high > $window_late && $low < $window_early} {
      utl::warn FLW 972 [format "%s clocks port registers from %.1f to %.1f ps about the mean, too wide to move." \
        $key $low $high]
      continue
    }
    if {$high > $window_late && ![dict exists $ungated [[[$driver findITerm A] getNet] getName]]} {
      utl::warn FLW 977 [format "%s clocks port registers up to %.1f ps late below a clock gate, and stays." $key $high]
    } elseif {$high > $window_late} {
      # the tree net that brings the latest port register nearest the mean at both corners
      set input [$driver findITerm A]
      set now_slow [clock_arrival "$key/A" slow]
      set now_fast [clock_arrival "$key/A" fast]
      lassign [box_center [$driver getBBox]] x y
      set below [nets_below $driver]
      set best ""
      foreach candidate $tree {
        lassign $candidate net driver_name driver_x driver_y arrival_slow leaf arrival_fast
        set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$arrival_slow eq "" || $arrival_fast eq "" || $length > $window_radius ||
            [dict exists $below [$net getName]] || $net eq [$input getNet] ||
            [string match macro_clock* [$net getName]]} {
          continue
        }
        set wire [tap_wire_delay $length]
        set shift_slow [expr {$arrival_slow + $wire - $now_slow}]
        set shift_fast [expr {$arrival_fast + $wire - $now_fast}]
        set worst [expr {max(abs([dict get $leaf slow_high] + $shift_slow), abs([dict get $leaf slow_low] + $shift_slow),
          abs([dict get $leaf fast_high] + $shift_fast), abs([dict get $leaf fast_low] + $shift_fast))}]
        if {$best eq "" || $worst < $best_worst} {
          set best $net
          set best_worst $worst
        }
      }
      if {$best eq "" || $best_worst >= $high} {
        utl::warn FLW 973 [format "No tree net within %.0f um brings %s nearer the mean than %.1f ps." \
          $window_radius $key $high]
        continue
      }
      $input disconnect
      $input connect $best
      utl::info FLW 974 [format "Pass %d: %s, port registers up to %.1f ps late, moves to %s, predicted %.1f ps at worst." \
        $pass $key $high [$best getName] $best_worst]
      incr window_moves
      incr changed
    } elseif {$low < $window_early} {
      # a buffer in front of the leaf buffer delays all of its registers
      set input [$driver findITerm A]
      set net [$input getNet]
      set name port_window_buffer_$window_buffers
      set buffer [odb::dbInst_create $block $window_master $name]
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $input connect $delayed
      utl::info FLW 975 [format "Pass %d: %s, port registers up to %.1f ps early, gets %s." $pass $key $low $name]
      incr window_buffers
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
utl::info FLW 976 "$window_moves leaf buffers moved and $window_buffers buffers inserted for the port register window."

# fetch link skew
# the dense-window count reaches the five credit and ready registers last, and the tree clocks
# them about 30 ps before the mean that the port budgets count from (route-5), so buffers move
# them to about 15 ps after it, inside the clock check's window; every path that they launch
# meets fetch inputs that arrive 560 ps into the cycle, so the later launch does not bind
set skewed {}
foreach inst [$block getInsts] {
  if {[regexp {^u_fetch\.(credit\\?\[[0-9]\\?\]|ready)\$} [$inst getName]]} {
    lappend skewed $inst
  }
}
if {[llength $skewed] != 5} {
  utl::error FLW 967 "Found [llength $skewed] credit and ready registers in the fetch buffer, expected 5."
}
set skew_master [$db findMaster BUFx4_ASAP7_75t_L]
set skew_target 15.0
set skew_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
  set all [dict values [register_arrivals slow]]
  set skew_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set inserted 0
  foreach inst $skewed {
    set offset [expr {[clock_arrival "[$inst getName]/CLK" slow] - $skew_mean}]
    utl::info FLW 968 [format "Pass %d: %s clocked %.1f ps after the mean of %.1f ps." $pass \
      [$inst getName] $offset $skew_mean]
    if {$offset < $skew_target - 6.0} {
      clock_buffer_before $inst $skew_master fetch_clock_skew_$skew_buffers
      incr skew_buffers
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
utl::info FLW 969 "$skew_buffers clock buffers delay the fetch credit and ready registers."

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
repair_timing_helper
detailed_placement
utl::info FLW 962 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
global_connect

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
timing_report $report
report_clock_skew -digits 1 >> $report
