# hold endpoints and hold buffers by class, on the clock-tree database of the route variant
# unless HOLD_DB and HOLD_SDC name another; the margin is the flow's own, from flow/route.mk
.PHONY: hold-classes

HOLD_DB ?= $(ROUTE_RESULTS)/4_cts.odb
HOLD_SDC ?= $(ROUTE_RESULTS)/4_cts.sdc

hold-classes:
	HOLD_DB=$(abspath $(HOLD_DB)) HOLD_SDC=$(abspath $(HOLD_SDC)) \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/scripts/hold_classes.tcl \
	  RUN_LOG_NAME_STEM=hold_classes_$(basename $(notdir $(HOLD_DB)))
