# port register window, sourced by cts.tcl after the gated-branch balance and before the macro
# taps, so that the taps aim at the final arrivals
#
# The port budgets count from the mean clock arrival, and the plan's budgets allow the registers
# on port paths 30 ps about it (sign-off's clock check allows 5% of the period, 62.5 ps, at every
# corner). The tree builder left fetch, marker and reset registers
# 51 to 60 ps after the mean at the slow corner and 43 to 50 ps at the fast one, and output
# registers up to 32 ps before it (run route-6 trial). The buffer or clock gate that clocks late
# port registers moves to the free tree net that brings them nearest the mean at both corners,
# predicted from that net's arrival and the new wire; one that clocks early port registers gets a
# buffer in front of it. Each pass measures again.

set block [ord::get_db_block]
set db [ord::get_db]

# registers reached from nets through logic alone, forward (side input: a net enters a cell by an
# input and leaves by an output) or backward (side output); macros and clock gates end a path
proc pin_on_side {iterm side} {
  return [expr {$side eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
}

proc registers_reached {nets side found} {
  set other [expr {$side eq "input" ? "output" : "input"}]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![pin_on_side $iterm $side]} {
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
      foreach next [$inst getITerms] {
        if {[pin_on_side $next $other] && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# registers reached from the ports; the clock and the scan enable, which reach every register,
# are left out
proc port_registers {} {
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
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
  return [dict values [registers_reached $backward output [registers_reached $forward input {}]]]
}

# offsets from the mean of every register at one corner: {mean {inst offset ...}}
proc port_offsets {registers corner} {
  set mean [mean_register_arrival $corner]
  set offsets {}
  foreach inst $registers {
    set arrival [clock_arrival "[$inst getName]/CLK" $corner]
    if {$arrival ne ""} {
      dict set offsets $inst [expr {$arrival - $mean}]
    }
  }
  return [list $mean $offsets]
}

# the buffers and clock gates between a clock pin and the clock port, nearest first, each with
# its clock input
proc clock_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $chain
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return $chain
    }
    set name [[$driver getMaster] getName]
    if {[string match BUF* $name]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $name]} {
      set iterm [$driver findITerm CLK]
    } else {
      return $chain
    }
    lappend chain [list $driver $iterm]
  }
}

# nets below a buffer or clock gate, which it may not be hung from
proc nets_below {driver} {
  set below {}
  set queue {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set below [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $name] || [string match ICG* $name])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $below
}

# a buffer that the move leaves without a load goes
proc remove_unloaded {net} {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$above ne "NULL"} {
      remove_unloaded $above
    }
  }
}

# the largest distance from the mean of a group's registers over both corners, measured
proc group_worst {registers slow_mean fast_mean} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set worst 0.0
  foreach inst $registers {
    set slow [clock_arrival "[$inst getName]/CLK" slow]
    set fast [clock_arrival "[$inst getName]/CLK" fast]
    # a trial move can leave a register without a clock arrival (a driver hung below a net that an
    # earlier move of the pass put under it), and such a move is rejected
    if {$slow eq "" || $fast eq ""} {
      return 1e9
    }
    set worst [expr {max($worst, abs($slow - $slow_mean), abs($fast - $fast_mean))}]
  }
  return $worst
}

set port_regs [port_registers]
utl::info FLW 970 "[llength $port_regs] registers lie on port paths."
set window_late 15.0
set window_early -15.0
set window_spread 25.0
set window_radius 80.0
set window_passes 4
set window_master [clock_master BUFx4]
set window_moves 0
set window_buffers 0
for {set pass 0} {$pass <= $window_passes} {incr pass} {
  # latest and earliest port register below each buffer and clock gate, at each corner
  set groups {}
  foreach corner {slow fast} {
    lassign [port_offsets $port_regs $corner] mean offsets
    set low 1e9
    set high -1e9
    dict for {inst offset} $offsets {
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      set chain [clock_chain [$inst findITerm CLK]]
      set depth [llength $chain]
      foreach link $chain {
        lassign $link driver input
        set key [$driver getName]
        if {![dict exists $groups $key]} {
          dict set groups $key [dict create driver $driver input $input depth $depth \
            slow_high -1e9 slow_low 1e9 fast_high -1e9 fast_low 1e9 registers {}]
        }
        if {$corner eq "slow"} {
          dict with groups $key {
            lappend registers $inst
          }
        }
        if {$offset > [dict get $groups $key ${corner}_high]} {
          dict set groups $key ${corner}_high $offset
        }
        if {$offset < [dict get $groups $key ${corner}_low]} {
          dict set groups $key ${corner}_low $offset
        }
        incr depth -1
      }
    }
    utl::info FLW 971 [format "Pass %d, %s corner: port registers from %.1f to %.1f ps about the mean of %.1f ps." \
      $pass $corner $low $high $mean]
    set means($corner) $mean
  }
  if {$pass == $window_passes} {
    break
  }

  # a group moves whole: the highest driver whose port registers are all outside the window on
  # one side, and lie close enough together to be brought into it
  set units {}
  foreach key [lsort -command {apply {{a b} {
      upvar groups groups
      expr {[dict get $groups $a depth] - [dict get $groups $b depth]}}}} [dict keys $groups]] {
    set group [dict get $groups $key]
    set high [expr {max([dict get $group slow_high], [dict get $group fast_high])}]
    set low [expr {min([dict get $group slow_low], [dict get $group fast_low])}]
    set spread [expr {max([dict get $group slow_high] - [dict get $group slow_low],
      [dict get $group fast_high] - [dict get $group fast_low])}]
    if {($high <= $window_late && $low >= $window_early) || $spread > $window_spread} {
      continue
    }
    set covered 0
    foreach link [clock_chain [dict get $group input]] {
      if {[dict exists $units [[lindex $link 0] getName]]} {
        set covered 1
      }
    }
    if {!$covered} {
      dict set units $key $group
    }
  }

  set tree [clock_tree_nets]
  set ungated {}
  foreach candidate $tree {
    dict set ungated [[lindex $candidate 0] getName] 1
  }
  set taken {}
  set changed 0
  dict for {key group} $units {
    set driver [dict get $group driver]
    set input [dict get $group input]
    set high [expr {max([dict get $group slow_high], [dict get $group fast_high])}]
    set low [expr {min([dict get $group slow_low], [dict get $group fast_low])}]
    if {$high > $window_late && ![dict exists $ungated [[$input getNet] getName]]} {
      utl::warn FLW 977 [format "%s clocks port registers up to %.1f ps late below a clock gate, and stays." $key $high]
    } elseif {$high > $window_late} {
      # the free tree nets that the predicted arrivals and the new wire bring nearest the mean at
      # both corners; the best two are tried and measured, and the move stands only if the group
      # comes nearer the mean. A net takes one move a pass, since a move loads it.
      set pin "$key/[[$input getMTerm] getName]"
      set now_slow [clock_arrival $pin slow]
      set now_fast [clock_arrival $pin fast]
      lassign [box_center [$driver getBBox]] x y
      set below [nets_below $driver]
      set ranked {}
      foreach candidate $tree {
        lassign $candidate net driver_name driver_x driver_y arrival_slow is_leaf arrival_fast
        set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$arrival_slow eq "" || $arrival_fast eq "" || $length > $window_radius ||
            [dict exists $below [$net getName]] || $net eq [$input getNet] ||
            [dict exists $taken [$net getName]] || [string match macro_clock* [$net getName]]} {
          continue
        }
        set wire [clock_wire_delay $length]
        set shift_slow [expr {$arrival_slow + $wire - $now_slow}]
        set shift_fast [expr {$arrival_fast + $wire - $now_fast}]
        set worst [expr {max(abs([dict get $group slow_high] + $shift_slow), abs([dict get $group slow_low] + $shift_slow),
          abs([dict get $group fast_high] + $shift_fast), abs([dict get $group fast_low] + $shift_fast))}]
        if {$worst < $high - 3.0} {
          lappend ranked [list $worst $net]
        }
      }
      set old [$input getNet]
      set best $old
      set best_worst [expr {max($high, -$low)}]
      foreach choice [lrange [lsort -real -index 0 $ranked] 0 1] {
        lassign $choice predicted net
        $input disconnect
        $input connect $net
        set actual [group_worst [dict get $group registers] $means(slow) $means(fast)]
        utl::info FLW 978 [format "Pass %d: %s on %s, predicted %.1f ps, measured %.1f ps at worst." \
          $pass $key [$net getName] $predicted $actual]
        if {$actual < $best_worst - 3.0} {
          set best $net
          set best_worst $actual
        }
      }
      if {[$input getNet] ne $best} {
        $input disconnect
        $input connect $best
      }
      if {$best eq $old} {
        utl::warn FLW 973 [format "No tree net within %.0f um brings %s nearer the mean than %.1f ps." \
          $window_radius $key $high]
        continue
      }
      remove_unloaded $old
      dict set taken [$best getName] 1
      utl::info FLW 974 [format "Pass %d: %s, port registers up to %.1f ps late, moves to %s, %.1f ps at worst." \
        $pass $key $high [$best getName] $best_worst]
      incr window_moves
      incr changed
    } else {
      # a buffer in front of the driver delays all of its registers
      set name port_window_buffer_$window_buffers
      clock_buffer_before $driver $window_master $name [[$input getMTerm] getName]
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
utl::info FLW 976 "$window_moves clock drivers moved and $window_buffers buffers inserted for the port register window."
