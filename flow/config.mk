export DESIGN_NAME = idu
export PLATFORM = asap7

export PROJECT_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
export SDC_FILE = $(PROJECT_HOME)/constraints/func.sdc

# template macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(PROJECT_HOME)/flow/synth.tcl
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
# the margin is eight rows and a whole number of sites, so the core starts on both grids
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 2.16
# outline of the RTL freeze (commit a04e907), which 52% gave in run place-5
export FROZEN_CORE = 213.03 278.37
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_HOME)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_HOME)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_HOME)/flow/pdn_m8.tcl

# placement
export PLACE_DENSITY = 0.60
# one site of padding on each side of every cell in global and detailed placement, to give the
# router room for pin access on M2: in a window of the middle band (x 45 to 145 um) the router's
# first iteration found 0.46 markers a cell without padding and 0.29 with one site and the
# global-route layers of flow/grt_layers.tcl. Two sites gave 0.26, but they filled the band between
# the macro rows and pushed the output buffer into the east strip, and the clock tree's mean
# arrival at SS then rose from 328 to 363 ps in its estimate, with port registers 66 ps early.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_HOME)/flow/detail_place.tcl

# repair
# routed wires load the drivers more than the placement's estimate, so design repair keeps a fifth
# of each slew and capacitance limit in hand (run route-4 missed both after routing)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# reports
# the flow writes its own at placement; the stock ones cost about half a minute a stage
export SKIP_REPORT_METRICS = 1
