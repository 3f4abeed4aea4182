# first router iteration on a window of a placed database, to judge placement and global-route
# settings before a full routing run; a full iteration on the whole block needs about 30 GB and
# 30 min at fourteen threads, a window of the middle band about 9 GB
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_DB) $::env(TRIAL_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x_low [expr {round($::env(TRIAL_X_LOW) * $dbu)}]
set x_high [expr {round($::env(TRIAL_X_HIGH) * $dbu)}]

# window
# cells whose centre lies outside leave, and the macros stay as blockages
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center < $x_low || $center > $x_high} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1500 "Window $::env(TRIAL_X_LOW) to $::env(TRIAL_X_HIGH) um: $removed cells removed, [llength [$block getInsts]] left."

# global route with the flow's layer adjustments
source [file join [file dirname [info script]] grt_layers.tcl]
pin_access
global_route -congestion_iterations 30 -verbose

# the router's iteration 0 alone
detailed_route -output_drc $::env(REPORTS_DIR)/route_trial_drc.rpt -droute_end_iter 0 -verbose 1
write_db $::env(RESULTS_DIR)/route_trial.odb
