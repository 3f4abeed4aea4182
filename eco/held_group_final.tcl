# The flow's final step for the ECO's database, without the flow's extraction, drop analysis and
# pictures: sign-off extracts and analyses the drop itself, and the views take sign-off's
# parasitics, while those three took 6.5 of the flow's 9 minutes for this step in a trial. The rest
# is the flow's final_report.tcl: its hook (the project's net renaming), the global connection,
# the database, the DEF and the netlist without physical-only cells.
set started [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_1_fill.odb 6_1_fill.sdc
source_step_tcl PRE FINAL_REPORT
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
utl::info FLW 1335 "The final step took [expr {[clock seconds] - $started}] s."
