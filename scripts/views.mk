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
	grep -v -e '^set_driving_cell' -e '^set_load' constraints/func.sdc > $(VIEWS)/work/func_views.sdc
	grep '^set_driving_cell' constraints/func.sdc > $(VIEWS)/work/func_drivers.sdc
	grep '^set_load' constraints/func.sdc > $(VIEWS)/work/func_loads.sdc
	test "$$(wc -l < $(VIEWS)/work/func_drivers.sdc)" = 1
	test "$$(wc -l < $(VIEWS)/work/func_loads.sdc)" = 1

views-layout:
	VIEWS_DB=$(ROUTE_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) \
	  $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

views-timing:
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_DB=$(ROUTE_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) \
	    $(VIEWS_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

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

# the read-back must fail on a Liberty model cut off halfway; the other views are linked
VIEWS_BAD := $(VIEWS)/bad/truncated

views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/work
	for file in $(VIEWS)/idu* $(VIEWS)/work/*.tcl $(VIEWS)/work/*.sdc $(VIEWS)/work/*.v; do \
	  ln -s $$file $(VIEWS_BAD)/$${file#$(VIEWS)/} || exit 1; \
	done
	rm $(VIEWS_BAD)/idu_SS.lib
	head -n $$(($$(wc -l < $(VIEWS)/idu_SS.lib) / 2)) $(VIEWS)/idu_SS.lib > $(VIEWS_BAD)/idu_SS.lib
	if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BAD) > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "the read-back passed a truncated Liberty model"; exit 1; \
	fi
	tail -n 3 $(VIEWS_BAD)/check.log
	grep -q "^Error: .*idu_SS.lib" $(VIEWS_BAD)/reports/liberty_SS.log
	@echo "The read-back failed on the truncated Liberty model, as it must."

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
