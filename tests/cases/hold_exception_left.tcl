# the hold repair with the removal of its temporary exceptions and the repair itself disabled,
# which must stop with FLW-1403: the port registers take the lower margin, so the second pass
# holds them out by an exception that is then left in the constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(PROJECT_HOME)/flow/hold_repair.tcl

proc unset_path_exceptions {args} {}
proc repair_timing {args} {}

set ::env(HOLD_PORT_MARGIN) 0
set ::env(HOLD_SCAN_MARGIN) 500
set ::env(HOLD_REGISTER_MARGIN) 500
set ::env(HOLD_MACRO_MARGIN) 500
set ::env(HOLD_ENABLE_MARGIN) 500
estimate_parasitics -placement
hold_repair
