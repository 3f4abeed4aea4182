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

write_timing_model -library_name idu_$corner -cell_name idu $views/idu_$corner.lib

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
    set middle [lsort -real [lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0} }]]
    dict set latency $kind [list [llength $middle] [lindex $middle 0] \
      [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [lindex $middle end] \
      [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]] \
      [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]]
  }
  return $latency
}
set timing [dict create latency [clock_latency]]

# the block under the functional constraints, first without and then with the input drivers; the
# parasitics are read again, or the output nets keep their delays without the loads
source [file join [file dirname [info script]] views_ports.tcl]
source $views/work/func_loads.sdc
read_spef $views/idu_$corner.spef
dict set timing block [port_timing]

source $views/work/func_drivers.sdc
dict set timing signoff [port_timing]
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
