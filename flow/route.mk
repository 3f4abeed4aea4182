include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/cts.tcl
export TREE_SDC_FILE = $(PROJECT_HOME)/constraints/func.sdc
# an SLVT tree: on route-8's placement the mean register arrival after the tree fell from 402.3 to
# 356.3 ps at the slow corner (243.7 to 227.9 ps fast), and port paths pay a tenth of it to the
# derates; the tree's 714 buffers leak about 50 uW more at TT
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# leaf clusters of up to 24 registers within 50 um: the builder's own choice of 10 to 20 gave 442
# leaf buffers on route-11's placement, 3.3 of the 6.1 mW of clock power at TT, and 24 gave 201.
# The dummy loads that the builder hangs on lightly loaded buffers to even out a level go too
# (520 cells there), since the steps after the tree take up the skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 24 -sink_clustering_max_diameter 50 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
# hold margins over the 10 ps uncertainty by endpoint class (flow/hold_repair.tcl), from each
# class's drift of hold slack at FF from the tree's estimate to sign-off in route-11: scan links lost
# up to 9.7 ps (4.4 ps at the 1st percentile), port registers and register-to-register paths up to
# 6.0 ps. A stacked 12 ps on every endpoint gave 1,497 buffers there, 1,170 of them on scan links,
# and 6 ps gave 289 on the same tree. Macro inputs kept 52 ps at least, whose wires run over the
# macros, where the estimate errs most, so they keep 10 ps. Sign-off holds the scan enable
# constant in every mode, so its paths need no margin.
export HOLD_SCAN_MARGIN = 6
export HOLD_PORT_MARGIN = 6
export HOLD_REGISTER_MARGIN = 6
export HOLD_MACRO_MARGIN = 10
export HOLD_ENABLE_MARGIN = 0
# global route and the ECO: no endpoint lost more than 5.2 ps from the ECO's extraction to
# sign-off in route-11 (1.2 ps at the 1st percentile), and at most 7.2 ps from global route (3.2 ps
# at the 1st percentile), where the ECO repairs again; 12 ps there gave 139 buffers at global route
# and 124 in the ECO of route-11
export HOLD_SLACK_MARGIN = 6
# extracted wires cost the paths that repair left at zero on global-route estimates up to 37 ps
# (run route-4); the tree and global-route repairs keep 20 ps and the ECO on extracted parasitics
# does the rest
export SETUP_SLACK_MARGIN = 20

# global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/final_report.tcl
