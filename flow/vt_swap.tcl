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
