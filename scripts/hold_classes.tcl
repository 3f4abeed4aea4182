source $::env(SCRIPTS_DIR)/load.tcl
foreach name {HOLD_DB HOLD_SDC HOLD_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "$name is not set."
  }
}
foreach file [list $::env(HOLD_DB) $::env(HOLD_SDC)] {
  if {![file exists $file]} {
    utl::error FLW 991 "$file does not exist."
  }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# timing as hold repair after the tree sees it
# clock wires on M5 as in flow/cts_setup.tcl, and the scan enable free as in flow/cts.tcl, so
# that the shift paths into the scan inputs are timed
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set block [ord::get_db_block]

# names as the timer prints them, without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain [$inst getName]] 1
  }
}

# classes
# the scan class takes the shift paths: scan inputs of flops, the data input of a lockup latch
# and the scan outputs; a path from an input port counts as a port path only when it ends
# on neither a scan input nor a macro
set classes {scan macro port_in port_out register enable}
set titles [dict create scan "scan connections" macro "macro inputs" port_in "port registers, from inputs" \
  port_out "output ports" register "register to register" enable "scan enable"]

# each class is judged against its own margin of the tree stage's repair where flow/route.mk sets
# one, and against the flow's single margin otherwise
set class_margins [dict create scan HOLD_SCAN_MARGIN macro HOLD_MACRO_MARGIN port_in HOLD_PORT_MARGIN \
  port_out HOLD_PORT_MARGIN register HOLD_REGISTER_MARGIN enable HOLD_ENABLE_MARGIN]
foreach class $classes {
  set name [dict get $class_margins $class]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set margins $class $::env($name)
  } else {
    dict set margins $class $::env(HOLD_SLACK_MARGIN)
  }
}

proc endpoint_class {end start} {
  global macros
  if {![regexp {^(.*)/([^/]+)$} $end -> inst pin]} {
    if {[string match scan_out* $end]} {
      return scan
    }
    return port_out
  }
  if {$pin eq "SI" || ([string match scan_lockup_* $inst] && $pin eq "D")} {
    return scan
  }
  if {[dict exists $macros $inst]} {
    return macro
  }
  if {$start eq "scan_en"} {
    return enable
  }
  if {![string match */* $start]} {
    return port_in
  }
  return register
}

# endpoints
# the worst hold path of every constrained endpoint over both corners
set ends {}
foreach class $classes {
  dict set count $class 0
  dict set negative $class 0
  dict set under $class 0
  dict set worst $class ""
  dict set buffers $class 0
  dict set fed $class {}
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end [plain [get_full_name [get_property $path endpoint]]]
  set start [plain [get_full_name [get_property $path startpoint]]]
  set slack [get_property $path slack]
  set class [endpoint_class $end $start]
  dict set ends $end $class
  dict incr count $class
  if {$slack < 0.0} {
    dict incr negative $class
  }
  if {$slack < [dict get $margins $class]} {
    dict incr under $class
  }
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
}
if {![dict size $ends]} {
  utl::error FLW 992 "No constrained hold endpoint in $::env(HOLD_DB)."
}

# hold buffers
# each buffer is followed through later hold buffers and any logic to the endpoints it feeds, and
# counts for the class that most of them have
set total 0
set shared 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set reached {}
  set seen {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] && [dict size $seen] < 500} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      dict set reached [plain [$bterm getName]] 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        dict set reached "[plain [$load getName]]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  set votes {}
  foreach end [dict keys $reached] {
    if {[dict exists $ends $end]} {
      dict incr votes [dict get $ends $end]
    }
  }
  if {![dict size $votes]} {
    utl::warn FLW 993 "[$inst getName] feeds no constrained endpoint."
    continue
  }
  if {[dict size $reached] > 1} {
    incr shared
  }
  set best ""
  foreach class $classes {
    if {[dict exists $votes $class] && ($best eq "" || [dict get $votes $class] > [dict get $votes $best])} {
      set best $class
    }
  }
  dict incr buffers $best
  foreach end [dict keys $reached] {
    if {[dict exists $ends $end] && [dict get $ends $end] eq $best} {
      dict set fed $best $end 1
    }
  }
}

# table
puts ""
puts "Hold endpoints and hold buffers of [file tail $::env(HOLD_DB)], margins in ps over the constraints' uncertainty"
set format "%-30s %9s %9s %7s %9s %10s %9s %9s"
puts [format $format class endpoints "slack<0" margin "<margin" "worst ps" buffers "ends fed"]
set sums {0 0 0 0 0}
foreach class $classes {
  set worst_slack [dict get $worst $class]
  set row [list [dict get $count $class] [dict get $negative $class] [dict get $under $class] \
    [dict get $buffers $class] [dict size [dict get $fed $class]]]
  puts [format $format [dict get $titles $class] {*}[lrange $row 0 1] [dict get $margins $class] [lindex $row 2] \
    [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}] {*}[lrange $row 3 4]]
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
}
puts [format $format total {*}[lrange $sums 0 1] "" [lindex $sums 2] "" {*}[lrange $sums 3 4]]
puts "Hold buffers: $total, $shared of them feeding more than one endpoint."
