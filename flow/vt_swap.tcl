source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing.tcl]
load_design vt_start.odb vt_start.sdc
set_propagated_clock [all_clocks]

# Threshold-voltage swap on the routed database of the ECO.
# The ECO repairs on its own extraction and then routes every signal net again, which moves the
# last picoseconds of the paths that repair left near zero (run route-7: -2.0 ps at sign-off into
# u_fetch.ready, behind an input that hold repair had given an 82 ps delay cell, on a path of LVT
# cells). A cell and its SLVT twin share footprint and pins, so a swap needs no placement or
# routing: the wires stay as routed, and the GDS is written again.

# extraction, via resistances and constraints as at sign-off
signoff_parasitics $::env(RESULTS_DIR)/vt_before.spef

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# every path of the slow corner under the margin has its combinational cells swapped to SLVT,
# from the start of the path; a swap that lowers the worst hold slack below where it stood is
# taken back. Sequential cells, clock cells, and cells without an SLVT twin stay.
set setup_margin 10.0
set hold_floor [ps [sta::worst_slack_cmd min]]
utl::info FLW 1200 [format "Before the swap: setup %.2f ps, hold %.2f ps." \
  [ps [sta::worst_slack_cmd max]] $hold_floor]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap} -digits 2

set swapped {}
set reverted {}
set tried {}
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  # the cells of every path are listed before any swap, since a swap updates the timing and the
  # paths found before it are no longer valid
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend names [[sta::sta_to_db_inst [$pin instance]] getName]
      }
    }
  }
  set changed 0
  foreach name $names {
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    if {[$master isSequential] || [$inst isFixed] ||
        ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
      continue
    }
    set twin ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    replace_cell $name $twin
    if {[ps [sta::worst_slack_cmd min]] < $hold_floor} {
      replace_cell $name [$master getName]
      lappend reverted [list $name [$master getName]]
    } else {
      lappend swapped [list $name [$master getName] $twin]
      incr changed
    }
  }
  utl::info FLW 1206 [format "Pass %d: %d paths under %.1f ps, %d cells swapped, worst setup %.2f ps." \
    $pass [llength $paths] $setup_margin $changed [ps [sta::worst_slack_cmd max]]]
  if {!$changed} {
    break
  }
}

# Slew: sign-off holds every pin to its Liberty limit at the slow corner. A pin over its limit less
# the margin below has the driver of its net swapped to SLVT, which drives the same wires faster,
# and where that is not enough the cells that drive that driver's inputs follow, one level at a
# time. A swap that lowers the worst hold slack below where it stood is taken back, as above. Pins
# still over the margin are listed here, and sign-off's slew check judges them.
set slew_margin_fraction 0.05

# pins over the slew limit at the slow corner as {pin limit slew}, read from the report of
# report_check_types; a line of the report that does not parse stops the run
proc slew_violators {file} {
  report_check_types -max_slew -violators -corner slow -no_line_splits > $file
  set violators {}
  set in_table 0
  set rf [open $file]
  foreach line [split [read $rf] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {!$in_table} {
      if {[regexp {^\s*max slew\s*$} $line] || [regexp {^\s*Pin\s+Limit\s+Slew\s+Slack\s*$} $line]} {
        continue
      }
      if {[regexp {^-+$} $line]} {
        set in_table 1
        continue
      }
      utl::error FLW 1220 "Slew report $file: line not understood: $line"
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      utl::error FLW 1220 "Slew report $file: line not understood: $line"
    }
    lappend violators [list $pin $limit $slew]
  }
  close $rf
  return $violators
}

# the instance that drives the net of a pin, or empty for a port or an undriven net
proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    if {[get_ports -quiet $pin_name] eq ""} {
      utl::error FLW 1225 "Slew report names $pin_name, which is no pin or port."
    }
    return ""
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_property [get_cells -of_objects $driver] full_name]
  }
  return ""
}

# the instances that drive the inputs of an instance
proc input_drivers {name} {
  set drivers {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set driver [net_driver [get_property $pin full_name]]
    if {$driver ne "" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# swaps one instance to its SLVT twin where it has one, keeping hold at its floor; returns 1 for
# a swap that stands
proc slvt_swap {name} {
  global swapped reverted hold_floor
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$inst isFixed] ||
      ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    return 0
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return 0
  }
  replace_cell $name $twin
  if {[ps [sta::worst_slack_cmd min]] < $hold_floor} {
    replace_cell $name [$master getName]
    lappend reverted [list $name [$master getName]]
    return 0
  }
  lappend swapped [list $name [$master getName] $twin]
  return 1
}

# the design's slew limit is tightened by the margin for this search alone: the database written
# below takes no constraint from this session
set slew_report $::env(REPORTS_DIR)/vt_slew.rpt
set slew_limit [sta::max_slew_check_limit]
set over [slew_violators $slew_report]
utl::info FLW 1221 [format "Slew at the slow corner: %d pins over their limit, worst slack %.2f against a limit of %.2f." \
  [llength $over] [sta::max_slew_check_slack] $slew_limit]
set_max_transition [expr {$slew_limit * (1.0 - $slew_margin_fraction)}] [current_design]
set slew_swaps 0
set drivers_tried {}
for {set level 1} {$level <= 3} {incr level} {
  set over [slew_violators $slew_report]
  if {![llength $over]} {
    break
  }
  # the drivers of the nets over the margin, then, a level at a time, the cells that drive them
  set wave {}
  foreach violator $over {
    set driver [net_driver [lindex $violator 0]]
    if {$driver ne "" && $driver ni $wave} {
      lappend wave $driver
    }
  }
  for {set back 1} {$back < $level} {incr back} {
    set previous $wave
    set wave {}
    foreach name $previous {
      foreach input_driver [input_drivers $name] {
        if {$input_driver ni $wave} {
          lappend wave $input_driver
        }
      }
    }
  }
  set targets {}
  foreach name $wave {
    if {![dict exists $drivers_tried $name]} {
      lappend targets $name
    }
  }
  set changed 0
  foreach name $targets {
    dict set drivers_tried $name 1
    incr changed [slvt_swap $name]
  }
  incr slew_swaps $changed
  utl::info FLW 1222 [format "Slew step %d: %d pins over %.2f, %d cells swapped." \
    $level [llength $over] [expr {$slew_limit * (1.0 - $slew_margin_fraction)}] $changed]
}
set over [slew_violators $slew_report]
foreach violator $over {
  lassign $violator pin limit slew
  utl::warn FLW 1223 "Slew at $pin is $slew against $limit after the swaps."
}
# a limit above every Liberty limit gives each pin its own again
set_max_transition [expr {$slew_limit * 1e6}] [current_design]
set over [slew_violators $slew_report]
utl::info FLW 1224 [format "Slew after the swaps: %d pins over their limit, %d cells swapped for slew, worst slack %.2f." \
  [llength $over] $slew_swaps [sta::max_slew_check_slack]]

set out [open $::env(REPORTS_DIR)/vt_swap.txt w]
puts $out "# cells swapped to SLVT by flow/vt_swap.tcl: instance, old master, new master"
foreach line $swapped {
  puts $out $line
}
puts $out "# swaps taken back for hold: instance, master"
foreach line $reverted {
  puts $out $line
}
close $out
utl::info FLW 1201 "[llength $swapped] cells swapped to SLVT, [llength $reverted] taken back for hold."
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
utl::info FLW 1202 [format "After the swap: setup %.2f ps, hold %.2f ps." $setup $hold]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap} -digits 2
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap} -digits 2

# The swaps are made on a second copy of the routed database, read as the ECO wrote it. A database
# written from the session in which extraction had run lost three M2 shapes in the GDS (run
# route-7: sign-off's comparison of database and GDS failed); what changed in its wires was not
# traced, and a copy that extraction never read streams clean.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/vt_start.odb
set routed_block [[$routed getChip] getBlock]
set count 0
foreach line $swapped {
  lassign $line name old new
  set inst [$routed_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1211 "No instance $name in the routed database."
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 1212 "$name is [[$inst getMaster] getName] in the routed database, not $old."
  }
  set master [$routed findMaster $new]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 1213 "$name could not take $new."
  }
  incr count
}
utl::info FLW 1214 "$count cells swapped to SLVT on the routed database."
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
