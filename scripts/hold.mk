# hold endpoints and hold buffers by class, on the clock-tree database of the route variant
# unless HOLD_DB and HOLD_SDC name another; the margin is the flow's own, from flow/route.mk
.PHONY: hold-classes

HOLD_DB ?= $(ROUTE_RESULTS)/4_cts.odb
HOLD_SDC ?= $(ROUTE_RESULTS)/4_cts.sdc

hold-classes:
	HOLD_DB=$(abspath $(HOLD_DB)) HOLD_SDC=$(abspath $(HOLD_SDC)) \
	  $(ROUTE_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/scripts/hold_classes.tcl \
	  RUN_LOG_NAME_STEM=hold_classes_$(basename $(notdir $(HOLD_DB)))

# the hold repair must stop when a temporary exception is left in the constraints
.PHONY: hold-repair-bad

hold-repair-bad:
	if $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/tests/cases/hold_exception_left.tcl \
	  RUN_LOG_NAME_STEM=hold_exception_left; then \
	  echo "the hold repair kept a temporary exception without stopping"; exit 1; \
	fi
	grep -q "FLW-1403" $(FLOW_LOGS)/hold_exception_left.log
	@echo "The hold repair stopped on the exception left in the constraints, as it must."
