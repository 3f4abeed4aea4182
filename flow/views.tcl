set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# one corner a session: with several loaded, the fast model takes the slow clock-to-output delays
set variable [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# parasitics come first, since the constraints measure the mean clock arrival
read_spef $views/idu_$corner.spef
set ::clock_tree_built 1
source $views/work/func_views.sdc
set_propagated_clock [all_clocks]

# the stock model is nominal and holds the latest arrival alone; it gives the header and the pin
# capacitances of the models below
write_timing_model -library_name idu_$corner -cell_name idu $views/work/idu_${corner}_nominal.lib

# clock latency from clk to the registers and macros, clock gates left out
# each sink counts at its active edge, midway between its early and late arrival as sign-off takes
# the mean; earliest and latest are the early and late arrivals with the derates
proc clock_arrival {pin edge side} {
  set clock [sta::find_clock clk]
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [expr {[[$paths next] arrival] - [$clock time $edge]}]]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc active_edge {pin} {
  set edge rise
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $arcs finish
  return $edge
}

proc clock_latency {} {
  sta::worst_slack_cmd max
  set sinks {registers {} macros {}}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set edge [active_edge $pin]
    set early [clock_arrival $pin $edge min]
    set late [clock_arrival $pin $edge max]
    if {$early eq "" || $late eq ""} {
      error "[get_full_name $pin] has no clock arrival"
    }
    dict lappend sinks [expr {[$master isBlock] ? "macros" : "registers"}] [list $early $late]
  }
  set latency {}
  dict for {kind arrivals} $sinks {
    if {![llength $arrivals]} {
      continue
    }
    set middle [lsort -real [lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }]]
    dict set latency $kind [list [llength $middle] [lindex $middle 0] \
      [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [lindex $middle end] \
      [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]] \
      [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]]
  }
  return $latency
}
set timing [dict create latency [clock_latency]]

# the block's own timing over the models' axes, with the derates of the constraints
source [file join [file dirname [info script]] views_ports.tcl]
source [file join [file dirname [info script]] views_liberty.tcl]
set outputs [signal_pins output]
set inputs [signal_pins input]
set clock_port [get_ports clk]
set data_ports [get_ports [dict keys $inputs]]

set file [open $views/work/idu_${corner}_nominal.lib]
set nominal [read $file]
close $file
set grid {}
dict for {name pin} $outputs {
  dict set grid $name direction output
  dict set grid $name capacitance {0 0}
}

# the load of each input, with the parasitics, for the early and the late model
proc input_load {pin} {
  set net [[$pin term] net]
  return [lmap side {min max} { sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side] }]
}
dict for {name pin} $inputs {
  dict set grid $name direction input
  dict set grid $name capacitance [input_load $pin]
}
set clock_load [input_load [sta::get_port_pin $clock_port]]

# loads and data transitions go in pairs, since no path leads from an input to an output; the
# parasitics are read again after each load, or the output nets keep their delays of the load before
set latency {}
foreach load $output_loads data_slew $data_slews {
  set_load $load [all_outputs]
  read_spef $views/idu_$corner.spef
  set_input_transition $data_slew $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    set figures [port_figures $outputs $inputs]
    dict for {name values} $figures {
      if {[dict get $grid $name direction] eq "output"} {
        dict set grid $name arcs $clock_slew $load $values
      } else {
        dict set grid $name arcs $clock_slew $data_slew $values
      }
    }
    if {$load == [lindex $output_loads 0]} {
      set earliest {}
      set latest {}
      dict for {kind values} [clock_latency] {
        lappend earliest [lindex $values 4]
        lappend latest [lindex $values 5]
      }
      dict set latency $clock_slew [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
    }
  }
}

# a port gets arcs only where it has them at every point of the axes
dict for {name values} $grid {
  if {![dict exists $values arcs]} {
    continue
  }
  set direction [dict get $values direction]
  set keys [expr {$direction eq "output" ? {max min} : {latest earliest}}]
  set axis [expr {$direction eq "output" ? $output_loads : $data_slews}]
  foreach key $keys {
    set points 0
    foreach clock_slew $clock_slews {
      foreach point $axis {
        foreach edge {rise fall} {
          incr points [dict exists $values arcs $clock_slew $point $key $edge]
        }
      }
    }
    if {$points != 0 && $points != 2 * [llength $clock_slews] * [llength $axis]} {
      error "$name has $key timing at $points of [expr {2 * [llength $clock_slews] * [llength $axis]}] points of the axes"
    }
  }
}

set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set file [open $views/work/func_views.sdc]
set constraints [read $file]
close $file
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+)" $constraints -> margin($side)]} {
    error "func_views.sdc sets no $side uncertainty"
  }
}
foreach {side model} {min early max late} {
  write_model $views/idu_${corner}_$model.lib idu_${corner}_$model $side $grid $latency $clock_load \
    $nominal $period $margin(setup) $margin(hold)
}

# the block at the conditions of the comparison, and with the constraints' input drivers; the
# constraints' output load must be a point of the load axis
set file [open $views/work/func_loads.sdc]
set loads [read $file]
close $file
if {![regexp {^set_load ([0-9.]+) \[all_outputs\]\s*$} $loads -> load] || [lsearch -real $output_loads $load] < 0} {
  error "func_loads.sdc sets no output load on the axis $output_loads"
}
source $views/work/func_loads.sdc
read_spef $views/idu_$corner.spef
set_input_transition [lindex $data_slews 0] $data_ports
set_input_transition [lindex $clock_slews 0] $clock_port
dict set timing block [port_figures $outputs $inputs]
source $views/work/func_drivers.sdc
dict set timing signoff [port_figures $outputs $inputs]
dict set timing signoff_latency [clock_latency]

set output [open $views/work/timing_$corner.tcl w]
puts $output [list set timing $timing]
close $output

foreach {key drivers} {latency without signoff_latency with} {
  dict for {kind values} [dict get $timing $key] {
    lassign $values count least mean most earliest latest
    utl::info FLW 1104 [format "%s, %s the input drivers: %d %s, latency min %.1f, mean %.1f,\
      max %.1f, earliest %.1f, latest %.1f ps." $corner $drivers $count $kind $least $mean $most $earliest $latest]
  }
}
