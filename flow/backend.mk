ROUTE_VARIANT ?= route
ROUTE_RESULTS := $(FLOW_WORK)/results/asap7/idu/$(ROUTE_VARIANT)
ROUTE_LOGS := $(FLOW_WORK)/logs/asap7/idu/$(ROUTE_VARIANT)

# the scan flops come from the swap after synthesis as SDFHx1 in LVT; from the clock tree on,
# repair may size them and change their threshold voltage (route-6: 124 ps from clock to QN on
# fetch buffer entries with twelve loads); the falling-edge twins stay out
ROUTE_DONT_USE := $(filter-out SDF*,$(DONT_USE_CELLS)) SDFL*

# detailed routing alone runs at fourteen threads: at eight it took 2 h 38 min in route-10 (its
# 5_2_route log), so a release could not end within a working session on this machine; every
# other stage keeps the eight threads of NUM_CORES. Runs repeat exactly at these counts.
DRT_CORES := 14

ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/route.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ROUTE_VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ROUTE_DONT_USE)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

.PHONY: cts route gds route-image

# the route variant starts from a copy of the placed base variant, and each stage runs again
# when its input or its own scripts changed
CTS_INPUTS = flow/route.mk flow/cts_setup.tcl flow/scan_stitch.tcl flow/cts.tcl flow/port_window.tcl flow/hold_repair.tcl flow/timing.tcl \
  constraints/func.sdc
ROUTE_INPUTS = flow/grt_layers.tcl flow/global_route.tcl flow/timing.tcl
FINAL_INPUTS = flow/final_report.tcl flow/net_names.tcl

cts: place
	@$(STAMP) check $(ROUTE_VARIANT)/4_cts.odb --after $(FLOW_VARIANT)/3_5_place_dp.odb \
	  --value 'DONT_USE_CELLS=$(ROUTE_DONT_USE)' $(CTS_INPUTS)
	$(MAKE) --no-print-directory $(ROUTE_RESULTS)/4_cts.odb
	@$(STAMP) record $(ROUTE_VARIANT)/4_cts.odb

route: cts
	@$(STAMP) check $(ROUTE_VARIANT)/5_route.odb --after $(ROUTE_VARIANT)/4_cts.odb $(ROUTE_INPUTS)
	$(MAKE) --no-print-directory $(ROUTE_RESULTS)/5_route.odb
	@$(STAMP) record $(ROUTE_VARIANT)/5_route.odb

gds: route
	@$(STAMP) check $(ROUTE_VARIANT)/6_final.gds --after $(ROUTE_VARIANT)/5_route.odb $(FINAL_INPUTS)
	$(MAKE) --no-print-directory $(ROUTE_RESULTS)/6_final.gds
	@$(STAMP) record $(ROUTE_VARIANT)/6_final.gds

# the place target makes the base result, and the empty rule lets a dry run in an empty build
# folder plan the stages after it
$(FLOW_RESULTS)/3_place.odb: ;

$(ROUTE_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(ROUTE_RESULTS)
	cp $(FLOW_RESULTS)/3_place.sdc $(ROUTE_RESULTS)/3_place.sdc
	cp $< $@

$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(ROUTE_ORFS) do-cts

$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(ROUTE_ORFS) do-5_1_grt
	$(ROUTE_ORFS) NUM_CORES=$(DRT_CORES) do-5_2_route
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(ROUTE_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/5_route.odb $(FINAL_INPUTS)
	$(ROUTE_ORFS) do-finish
	$(ROUTE_ORFS) do-gds

# picture of the routed design
ROUTE_IMAGE ?= $(FLOW_WORK)/route.png

route-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -zz -rd layout=$(ROUTE_RESULTS)/6_final.def \
	  -rd image=$(ROUTE_IMAGE) -r flow/layout_image.py

# ECO on the routed database: repair with extracted parasitics and global routing of the changed
# nets in the project's script, then the flow's own detailed routing, fill, final report and GDS
# steps in the ECO's variant
ECO_RESULTS := $(FLOW_WORK)/results/asap7/idu/eco

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/route.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ROUTE_DONT_USE)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

.PHONY: eco

ECO_INPUTS = flow/eco.tcl flow/grt_layers.tcl flow/timing.tcl flow/net_names.tcl constraints/func.sdc

eco: route
	@$(STAMP) check eco/5_route.odb --after $(ROUTE_VARIANT)/5_route.odb $(ECO_INPUTS)
	@$(STAMP) check eco/6_final.gds --after eco/5_route.odb $(FINAL_INPUTS)
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
	@$(STAMP) record eco/5_route.odb eco/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_route.odb $(ECO_INPUTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ROUTE_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ROUTE_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(ECO_ORFS) NUM_CORES=$(DRT_CORES) do-5_2_route
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(FINAL_INPUTS)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# threshold-voltage swap on the ECO's routed database, which needs no routing, then the final
# report and GDS steps in a variant of its own
VT_RESULTS := $(FLOW_WORK)/results/asap7/idu/vt

VT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/route.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=vt NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ROUTE_DONT_USE)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

.PHONY: vt-swap

VT_INPUTS = flow/vt_swap.tcl flow/timing.tcl constraints/func.sdc

vt-swap: eco
	@$(STAMP) check vt/5_route.odb --after eco/5_route.odb $(VT_INPUTS)
	@$(STAMP) check vt/6_final.gds --after vt/5_route.odb $(FINAL_INPUTS)
	$(MAKE) --no-print-directory $(VT_RESULTS)/6_final.gds
	@$(STAMP) record vt/5_route.odb vt/6_final.gds

$(VT_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.odb $(VT_INPUTS)
	mkdir -p $(VT_RESULTS)
	cp $(ECO_RESULTS)/5_route.odb $(VT_RESULTS)/vt_start.odb
	cp $(ECO_RESULTS)/5_route.sdc $(VT_RESULTS)/vt_start.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(VT_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(VT_RESULTS)/scan_chains.txt
	$(VT_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap

$(VT_RESULTS)/6_final.gds: $(VT_RESULTS)/5_route.odb $(FINAL_INPUTS)
	$(VT_ORFS) do-finish
	$(VT_ORFS) do-gds
