# hand-off views of the database that sign-off judged, and the pin order of the long edges
# every view is read back by the tool that an integrator uses, and a view that can't be read fails
.PHONY: views views-inputs views-layout views-timing views-check views-bad
.PHONY: pin-order pin-order-current pin-order-bad

VIEWS_DIR ?= build/views
VIEWS := $(abspath $(VIEWS_DIR))
SIGNOFF_DIR ?= build/signoff/idu
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift bist
VIEWS_THREADS := 4

VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/config.mk \
	WORK_HOME=$(VIEWS)/work FLOW_VARIANT=views NUM_CORES=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS) run

views:
	$(MAKE) --no-print-directory views-inputs
	$(MAKE) --no-print-directory views-layout
	$(MAKE) --no-print-directory views-timing
	$(MAKE) --no-print-directory views-check

# GDS, netlist, parasitics and constraints as signed off; the parasitics are extracted with one
# rule set, so sign-off's three corner files are equal, and equal files are linked, not copied.
# The models are written from the functional constraints without the input drivers and output
# loads: a driver on clk adds its delay to every arc, and a load that is set before the constraints
# measure the mean clock arrival stays in the output nets' delays, so the model counts it twice.
views-inputs:
	@test -f $(SIGNOFF_DIR)/layout/final.v || { echo "no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	@cmp -s $(ROUTE_RESULTS)/6_final.v $(SIGNOFF_DIR)/layout/final.v || \
	  { echo "sign-off in $(SIGNOFF_DIR) judged another netlist than $(ROUTE_RESULTS)/6_final.v"; exit 1; }
	mkdir -p $(VIEWS)/work $(VIEWS)/reports
	cp $(ROUTE_RESULTS)/6_final.gds $(VIEWS)/idu.gds
	cp $(ROUTE_RESULTS)/6_final.v $(VIEWS)/idu.v
	cp $(SIGNOFF_DIR)/parasitics/SS.spef $(VIEWS)/idu_SS.spef
	for corner in TT FF; do \
	  if cmp -s $(SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS)/idu_SS.spef; then \
	    ln -f $(VIEWS)/idu_SS.spef $(VIEWS)/idu_$$corner.spef; \
	  else \
	    cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS)/idu_$$corner.spef; \
	  fi || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  { echo "set_units -time ns -capacitance fF"; cat $(SIGNOFF_DIR)/timing/$$mode/SS/effective.sdc; } \
	    > $(VIEWS)/idu_$$mode.sdc || exit 1; \
	done
	cp $(SOURCES_FILE) $(VIEWS)/work/idu.sources.toml
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/func.sdc > $(VIEWS)/work/func_views.sdc
	grep '^set_driving_cell' constraints/func.sdc > $(VIEWS)/work/func_drivers.sdc
	grep '^set_load' constraints/func.sdc > $(VIEWS)/work/func_loads.sdc
	test "$$(wc -l < $(VIEWS)/work/func_drivers.sdc)" = 1
	test "$$(wc -l < $(VIEWS)/work/func_loads.sdc)" = 1

views-layout:
	VIEWS_DB=$(ROUTE_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) \
	  $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

# the corners run side by side, one session each
views-timing:
	pids=""; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_DB=$(ROUTE_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) \
	    $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    > $(VIEWS)/reports/views_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  grep -e '^\[INFO FLW-1104\]' -e '^Error' $(VIEWS)/reports/views_$$corner.log; \
	done; \
	test $$status = 0

views-check:
	mkdir -p $(VIEWS)/reports
	VIEWS_DIR=$(VIEWS) $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/views_lef_check.tcl RUN_LOG_NAME_STEM=views_lef_check
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) sta -no_splash -threads $(VIEWS_THREADS) -exit \
	    $(PROJECT_HOME)/flow/views_liberty_check.tcl > $(VIEWS)/reports/liberty_$$corner.log 2>&1; \
	  status=$$?; cat $(VIEWS)/reports/liberty_$$corner.log; test $$status = 0 || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  VIEWS_MODE=$$mode VIEWS_DIR=$(VIEWS) sta -no_splash -threads $(VIEWS_THREADS) -exit \
	    $(PROJECT_HOME)/flow/views_netlist_check.tcl > $(VIEWS)/reports/netlist_$$mode.log 2>&1; \
	  status=$$?; cat $(VIEWS)/reports/netlist_$$mode.log; test $$status = 0 || exit 1; \
	done
	for corner in SS FF; do \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS) sta -no_splash -threads $(VIEWS_THREADS) -exit \
	    $(PROJECT_HOME)/flow/views_macro_paths.tcl > $(VIEWS)/reports/macro_paths_$$corner.log 2>&1; \
	  status=$$?; cat $(VIEWS)/reports/macro_paths_$$corner.log; test $$status = 0 || exit 1; \
	done

# the read-back must fail on a Liberty model cut off halfway, the comparison with the block on a
# model with one arc 2 ps early, and the supply check on an abstract that lost one strap of VDD;
# the other views are linked
VIEWS_BAD := $(VIEWS)/bad
VIEWS_BAD_CASES := truncated:idu_SS_late.lib shifted:idu_SS_late.lib unpinned:idu.lef

views-bad:
	for entry in $(VIEWS_BAD_CASES); do \
	  case=$${entry%%:*}; \
	  rm -rf $(VIEWS_BAD)/$$case && mkdir -p $(VIEWS_BAD)/$$case/work || exit 1; \
	  for file in $(VIEWS)/idu* $(VIEWS)/work/*.tcl $(VIEWS)/work/*.sdc $(VIEWS)/work/*.v $(VIEWS)/work/*.toml; do \
	    ln -s $$file $(VIEWS_BAD)/$$case/$${file#$(VIEWS)/} || exit 1; \
	  done; \
	  rm $(VIEWS_BAD)/$$case/$${entry#*:} || exit 1; \
	done
	head -n $$(($$(wc -l < $(VIEWS)/idu_SS_late.lib) / 2)) $(VIEWS)/idu_SS_late.lib > $(VIEWS_BAD)/truncated/idu_SS_late.lib
	tclsh tests/cases/model_shifted_arc.tcl $(VIEWS)/idu_SS_late.lib $(VIEWS_BAD)/shifted/idu_SS_late.lib 'hop_op[17]'
	! cmp -s $(VIEWS)/idu_SS_late.lib $(VIEWS_BAD)/shifted/idu_SS_late.lib
	awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *RECT / && !dropped { dropped = 1; next } { print }' $(VIEWS)/idu.lef \
	  > $(VIEWS_BAD)/unpinned/idu.lef
	test "$$(($$(wc -l < $(VIEWS)/idu.lef) - $$(wc -l < $(VIEWS_BAD)/unpinned/idu.lef)))" = 1
	for entry in $(VIEWS_BAD_CASES); do \
	  case=$${entry%%:*}; \
	  if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD)/$$case > $(VIEWS_BAD)/$$case/check.log 2>&1; then \
	    echo "the read-back passed the $$case views"; exit 1; \
	  fi; \
	  tail -n 3 $(VIEWS_BAD)/$$case/check.log; \
	done
	grep -q "^Error: .*idu_SS_late.lib" $(VIEWS_BAD)/truncated/reports/liberty_SS.log
	grep -q "^hop_op\[17\] max rise, without the input drivers" $(VIEWS_BAD)/shifted/reports/liberty_SS.log
	grep -q "^miss: the M9 strap of VDD at .* is no pin shape" $(VIEWS_BAD)/unpinned/check.log
	grep -q "^miss: the feed point of VDD at .* lies on no pin shape" $(VIEWS_BAD)/unpinned/check.log
	@echo "The read-back failed on the truncated model, the comparison on the shifted arc and the supply check on the lost strap, as they must."

# pin order of the west and east edges from the routed database; the committed table must equal a
# fresh one
PIN_ORDER_FILE ?= doc/pin_order.csv
PIN_ORDER_COMMITTED ?= doc/pin_order.csv

pin-order:
	PIN_ORDER_DB=$(ROUTE_RESULTS)/6_final.odb PIN_ORDER_FILE=$(abspath $(PIN_ORDER_FILE)) \
	  openroad -no_splash -exit scripts/pin_order.tcl

pin-order-current:
	mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory pin-order PIN_ORDER_FILE=$(VIEWS)/pin_order.csv
	cmp $(VIEWS)/pin_order.csv $(PIN_ORDER_COMMITTED)

# the comparison must fail on a committed table in which two pins changed places
pin-order-bad:
	mkdir -p $(VIEWS)/bad
	awk 'NR == 3 { held = $$0; next } { print } NR == 4 { print held }' $(PIN_ORDER_COMMITTED) \
	  > $(VIEWS)/bad/pin_order.csv
	! cmp -s $(PIN_ORDER_COMMITTED) $(VIEWS)/bad/pin_order.csv
	if $(MAKE) --no-print-directory pin-order-current PIN_ORDER_COMMITTED=$(VIEWS)/bad/pin_order.csv; then \
	  echo "the pin order check passed a table with two pins exchanged"; exit 1; \
	fi
	@echo "The pin order check failed on the table with two pins exchanged, as it must."
