# latest arrival at a pin in one corner, in ps, or empty where the pin has none
proc clock_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  return $arrival
}

# latest clock arrival of every flip-flop in one corner, by instance
proc register_arrivals {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [clock_arrival "[$inst getName]/CLK" $corner]
    if {$arrival ne ""} {
      dict set arrivals $inst $arrival
    }
  }
  return $arrivals
}

# mean clock arrival of every flip-flop in one corner
proc mean_register_arrival {corner} {
  set arrivals [dict values [register_arrivals $corner]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# setup at the slow corner and hold at the fast corner, with the worst paths of each
proc timing_report {report} {
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}

# a buffer in front of the clock pin of one instance (CLK, or the A of a tree buffer), placed on
# it, which delays that pin alone
proc clock_buffer_before {inst master name {pin CLK}} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm $pin]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $clock_pin connect $delayed
  return $buffer
}

# middle of an odb box in um
proc box_center {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# cells that the flow's own steps add to the clock tree take the threshold voltage of the tree
# builder's buffer list
proc clock_master {base} {
  if {![regexp {_ASAP7_75t_[A-Z]+$} [lindex $::env(CTS_BUF_LIST) 0] suffix]} {
    utl::error FLW 979 "CTS_BUF_LIST names no ASAP7 cell: $::env(CTS_BUF_LIST)."
  }
  set master [[ord::get_db] findMaster $base$suffix]
  if {$master eq "NULL"} {
    utl::error FLW 979 "No clock cell $base$suffix."
  }
  return $master
}

# delay of an M5 clock wire driven by a BUFx12, in ps for a length in um
proc clock_wire_delay {length} {
  return [expr {0.05 * $length + 0.00166 * $length * $length}]
}

# ungated clock tree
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

# Sign-off's view of a routed database, for the stages that repair or swap on it. The wires are
# extracted with sign-off's rules into one SPEF, read at both corners, and the constraints are read
# again on the extracted tree, so that each port budget counts from the register nearest the mean
# as at sign-off (the stage SDC holds the reference registers chosen at the clock-tree stage; run
# route-7: the launch of fetch_data 5.9 ps later than sign-off's, which read setup 5.9 ps worse).
# The scan enable stays free, as in the flow's other stages, so that hold repair and hold checks
# see the shift paths too. The technology LEF gives the cuts no resistance and the platform's RC
# file, which the flow's loader reads, sets them; extraction would count a cut without one as
# free, so the stage stops if one differs.
proc signoff_parasitics {spef} {
  set tech [ord::get_db_tech]
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      set layer [$tech findLayer $cut]
      if {$layer eq "NULL"} {
        utl::error FLW 1203 "Via layer $cut of the platform's RC file is not in the technology."
      }
      if {abs([$layer getResistance] - $kohm * 1000.0) > 1e-6 * $kohm * 1000.0} {
        utl::error FLW 1203 "Via layer $cut has [$layer getResistance] Ohm, the platform's RC file [expr {$kohm * 1000.0}]."
      }
      incr cuts
    }
  }
  close $rc_file
  if {$cuts == 0} {
    utl::error FLW 1204 "No via resistance found in $::env(PLATFORM_DIR)/setRC.tcl."
  }
  utl::info FLW 1205 "$cuts via layers carry the platform's resistance."

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  set ::clock_tree_built 1
  source $::env(TREE_SDC_FILE)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
