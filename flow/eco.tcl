source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing.tcl]
load_design eco_start.odb eco_start.sdc
source [file join [file dirname [info script]] net_names.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extraction, via resistances and constraints as at sign-off
signoff_parasitics $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# pins, places and masters of every signal net, to find the nets whose wires the repair invalidates
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
remove_fillers
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

# slew and capacitance on the routed wires, then setup and hold with the flow's margins
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move in legalisation, so few wires need routing again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 990 "Placement violations after the repair: [check_placement -verbose]."

# wires of changed nets are removed, so that the router lays them again
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 991 "$rerouted nets changed by the repair are routed again."
global_route -end_incremental
timing_report $::env(REPORTS_DIR)/eco_repair_timing.rpt

# every signal net is routed again from its guide
# Read back with its old wires, the router reached 1,390,383 violations a third of the way through
# its first pass (route-5), and with the unchanged nets held as special wires it stopped at three
# that it could not rip up (trials on route-6). From the guides alone it converges as at the first
# routing, and the repair keeps 10 ps of setup margin for the new wires.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 992 "$cleared signal nets are routed again from their guides."

# the flow's own detailed routing and fill steps take it from here, in sessions of their own,
# as after global routing
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
