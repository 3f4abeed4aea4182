include $(dir $(DESIGN_CONFIG))config.mk

# clock tree
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/cts_setup.tcl
export POST_CTS_TCL = $(PROJECT_HOME)/flow/cts.tcl
export TREE_SDC_FILE = $(PROJECT_HOME)/constraints/func.sdc
# an SLVT tree: on route-8's placement the mean register arrival after the tree fell from 402.3 to
# 356.3 ps at the slow corner (243.7 to 227.9 ps fast), and port paths pay a tenth of it to the
# derates; the tree's 714 buffers leak about 50 uW more at TT
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# most scan links between neighbouring flops keep 10 to 15 ps of hold slack after the 10 ps
# uncertainty, so a 15 ps margin buffered nearly every one (run route-6: 3,601 endpoints, 4,083
# buffers); 12 ps left 1,597 endpoints and 1,925 buffers on the same tree. The five worst hold
# paths at sign-off in route-6 lost 5 to 9 ps from the tree's estimate, so about 3 ps remain.
export HOLD_SLACK_MARGIN = 12
# extracted wires cost the paths that repair left at zero on global-route estimates up to 37 ps
# (run route-4); the tree and global-route repairs keep 20 ps and the ECO on extracted parasitics
# does the rest
export SETUP_SLACK_MARGIN = 20

# global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_HOME)/flow/final_report.tcl
