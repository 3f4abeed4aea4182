source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extracted parasitics of the routed wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# pins and places of every signal net, to find the nets whose wires the repair invalidates
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]
remove_fillers
global_route -start_incremental

# setup, then hold with the flow's margin; new buffers are placed beside their loads
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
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

set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty MIN_ROUTING_LAYER]} {
  lappend drt_args -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
detailed_route {*}$drt_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

if {![design_is_routed]} {
  utl::error FLW 992 "The design has unrouted nets after the ECO."
}

# timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
set report $::env(REPORTS_DIR)/eco_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

write_db $::env(RESULTS_DIR)/5_route.odb
