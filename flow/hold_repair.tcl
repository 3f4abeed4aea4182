# hold repair by endpoint class
# Each class of hold endpoint is repaired to its own margin over the 10 ps uncertainty, because the
# estimate after the tree errs by a different amount for each (derived in flow/route.mk). The
# margins are taken in rising order, and before each pass the endpoints of the classes that are
# already done get a temporary set_false_path -hold. Every one of those exceptions is removed again
# before the procedure returns, and a check stops the stage if any is left, since the SDC written
# with the database must carry the constraints alone.

proc hold_endpoint_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set end_name [get_full_name $end]
  if {[$end is_top_level_port]} {
    return [expr {[string match scan_out* $end_name] ? "scan" : "port"}]
  }
  set inst [sta::sta_to_db_inst [$end instance]]
  set pin [get_property $end lib_pin_name]
  if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
    return scan
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[$start is_top_level_port]} {
    return [expr {[get_full_name $start] eq "scan_en" ? "enable" : "port"}]
  }
  return register
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# exceptions of the current constraints, counted in a written copy
proc false_path_count {} {
  set file [file join $::env(OBJECTS_DIR) hold_repair_check.sdc]
  write_sdc -no_timestamp $file
  set stream [open $file]
  set count [regexp -all -line {^set_false_path} [read $stream]]
  close $stream
  file delete $file
  return $count
}

proc hold_repair {} {
  set margins {}
  foreach {class name} {scan HOLD_SCAN_MARGIN port HOLD_PORT_MARGIN macro HOLD_MACRO_MARGIN
                        register HOLD_REGISTER_MARGIN enable HOLD_ENABLE_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      utl::error FLW 1400 "$name is not set to a margin in ps."
    }
    dict set margins $class $::env($name)
  }
  set repair_args [list -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose]
  if {[info exists ::env(MATCH_CELL_FOOTPRINT)] && $::env(MATCH_CELL_FOOTPRINT)} {
    lappend repair_args -match_cell_footprint
  }
  set largest [tcl::mathfunc::max {*}[dict values $margins]]
  set exceptions [false_path_count]

  # endpoints under the largest margin, by class
  set ends {}
  foreach class [dict keys $margins] {
    dict set ends $class {}
  }
  foreach path [find_timing_paths -path_delay min -slack_max $largest -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      set end [get_ports [get_full_name $end]]
    }
    dict lappend ends [hold_endpoint_class $path] $end
  }
  dict for {class pins} $ends {
    utl::info FLW 1401 [format "%d %s endpoints under %.1f ps of hold slack, margin %.1f ps." \
      [llength $pins] $class $largest [dict get $margins $class]]
  }

  # passes in rising order of margin
  set start [hold_buffer_count]
  foreach margin [lsort -real -unique [dict values $margins]] {
    set done {}
    set excluded {}
    dict for {class pins} $ends {
      if {[dict get $margins $class] < $margin} {
        lappend done $class
        lappend excluded {*}$pins
      }
    }
    if {[llength $excluded]} {
      set_false_path -hold -to $excluded
    }
    set before [hold_buffer_count]
    repair_timing -hold -hold_margin $margin {*}$repair_args
    utl::info FLW 1402 [format "Hold margin %.1f ps: %d buffers, with %s held out." $margin \
      [expr {[hold_buffer_count] - $before}] [expr {[llength $done] ? [join $done {, }] : "no class"}]]
    if {[llength $excluded]} {
      unset_path_exceptions -hold -to $excluded
    }
  }

  if {[false_path_count] != $exceptions} {
    utl::error FLW 1403 "A temporary hold exception of the repair is still in the constraints."
  }
  utl::info FLW 1404 "Hold repair inserted [expr {[hold_buffer_count] - $start}] buffers in all."
}
