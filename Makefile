FLOW_HOME ?= /opt/orfs/flow
PROJECT_HOME := $(CURDIR)

# one flow run uses eight threads, so runs repeat exactly
NUM_CORES := 8
FLOW_VARIANT ?= base
FLOW_WORK := $(PROJECT_HOME)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/idu/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/idu/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/idu/$(FLOW_VARIANT)

# the platform resets DONT_USE_CELLS, so the full list goes on the command line;
# DFFHQx4 has no scan twin and DFFASRHQNx1 has an asynchronous reset
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

FLOW_RUN = $(ORFS) run

.PHONY: synth floorplan place flow-ci global-place flow-checks early check-floorplan floorplan-bad constraints-bad layout-image

# the flow tracks its inputs and the tap and grid scripts only, so a stage whose hook or
# settings changed is removed and rebuilt with every stage after it; settings are the lines of
# their section in config.mk
define restart
	@for script in $(2); do \
	  if [ -f $(FLOW_RESULTS)/$(1) ] && [ $$script -nt $(FLOW_RESULTS)/$(1) ]; then \
	    echo "$$script changed, redoing $(1)"; rm -f $(FLOW_RESULTS)/$(1); \
	  fi; \
	done
	@mkdir -p $(FLOW_WORK)/settings
	@awk -v sections="$(3)" 'BEGIN { section = "design" } \
	  /^# / && previous == "" { section = substr($$0, 3) } { previous = $$0 } \
	  !/^#/ && NF && index(" " sections " ", " " section " ") { print }' flow/config.mk \
	  > $(FLOW_WORK)/settings/$(1).new
	@if [ -f $(FLOW_WORK)/settings/$(1) ] && ! cmp -s $(FLOW_WORK)/settings/$(1).new $(FLOW_WORK)/settings/$(1); then \
	  echo "settings of $(1) changed, redoing it"; rm -f $(FLOW_RESULTS)/$(1); \
	fi
	@mv $(FLOW_WORK)/settings/$(1).new $(FLOW_WORK)/settings/$(1)
endef

synth:
	$(call restart,1_synth.odb,flow/synth.tcl,design template macros corners synthesis)
	$(ORFS) synth

floorplan: synth
	$(call restart,2_1_floorplan.odb,flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc,floorplan)
	$(call restart,2_4_floorplan_pdn.odb,flow/pdn.tcl flow/pdn_m8.tcl)
	$(ORFS) floorplan

place: floorplan
	$(call restart,3_3_place_gp.odb,flow/global_place.tcl,placement reports)
	$(call restart,3_4_place_resized.odb,,repair)
	$(call restart,3_5_place_dp.odb,flow/detail_place.tcl flow/timing.tcl)
	$(ORFS) place
	$(MAKE) check-floorplan PLACED_DB=$(FLOW_RESULTS)/3_place.odb

# picture of the placed design
IMAGE ?= $(FLOW_WORK)/place.png

layout-image:
	$(ORFS) 3_place.odb.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -zz -rd layout=$(FLOW_RESULTS)/3_place.odb.def \
	  -rd image=$(IMAGE) -r flow/layout_image.py

# continuous integration: the flow through global placement and its checks
CI_DB := $(FLOW_RESULTS)/3_3_place_gp.odb

flow-ci: global-place
	$(MAKE) flow-checks
	$(MAKE) early
	$(MAKE) check-floorplan

global-place: floorplan
	$(call restart,3_3_place_gp.odb,flow/global_place.tcl,placement reports)
	$(ORFS) $(CI_DB)

flow-checks:
	CHECK_DB=$(CI_DB) $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/ci_layout.tcl RUN_LOG_NAME_STEM=ci_layout
	for mode in func shift bist; do \
	  CHECK_DB=$(CI_DB) CHECK_SDC=$(PROJECT_HOME)/constraints/$$mode.sdc \
	    $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done

early:
	signoff run signoff/idu.toml --early $(CI_DB) --out build/signoff/idu.early

PLACED_DB ?= $(CI_DB)

check-floorplan:
	CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_DB=$(PLACED_DB) \
	  $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

# the floorplan check must fail on a placed design with a turned macro, a pin on the wrong
# edge and a supply strap on a signal layer
BAD_DB := $(FLOW_WORK)/floorplan_misplaced.odb

floorplan-bad:
	CHECK_DB=$(CI_DB) BAD_DB=$(BAD_DB) \
	  $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/tests/cases/floorplan_misplaced.tcl RUN_LOG_NAME_STEM=floorplan_misplaced
	if CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_DB=$(BAD_DB) \
	  $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=floorplan_bad; then \
	  echo "the floorplan check passed a misplaced design"; exit 1; \
	fi
	grep -q "^orientation: 1 findings" $(FLOW_LOGS)/floorplan_bad.log
	grep -q "^pin side: 1 findings" $(FLOW_LOGS)/floorplan_bad.log
	grep -q "^supply layers: 1 findings" $(FLOW_LOGS)/floorplan_bad.log
	@echo "The floorplan check failed on the misplaced design, as it must."

# the constraint check must fail on a port name that matches nothing and on outputs left
# without a delay; both are made from the functional constraints
constraints-bad:
	mkdir -p $(FLOW_WORK)/bad
	sed 's/get_ports fetch_ready]/get_ports fetch_ready_q]/' constraints/func.sdc > $(FLOW_WORK)/bad/misnamed.sdc
	grep -v 'set_output_delay.*hop_outputs' constraints/func.sdc > $(FLOW_WORK)/bad/partial.sdc
	for case in misnamed partial; do \
	  if CHECK_DB=$(CI_DB) CHECK_SDC=$(FLOW_WORK)/bad/$$case.sdc \
	    $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/ci_constraints.tcl RUN_LOG_NAME_STEM=ci_$$case; then \
	    echo "the constraint check passed $$case.sdc"; exit 1; \
	  fi; \
	done
	grep -q "fetch_ready_q matches nothing" $(FLOW_LOGS)/ci_misnamed.log
	grep -q "hop_op\[0\]" $(FLOW_LOGS)/ci_partial.log
	@echo "The constraint check failed on both bad constraint files, as it must."

include scripts/checks.mk
include flow/backend.mk

export ROUTE_VARIANT

# verification: model, cases, reset simulation and the sign-off command's function checks
SIGNOFF_JOBS ?= 4

.PHONY: model reset-sim bench ci

model:
	python3 tests/test_model.py
	python3 model/gen_cases.py --check

reset-sim:
	scripts/reset_sim.sh

bench:
	signoff run signoff/idu.toml --only lock,design,bench,coverage,mutants,faults \
	  --out build/signoff/bench -j $(SIGNOFF_JOBS)

# the test command of continuous integration
ci: model reset-sim bench flow-ci floorplan-bad constraints-bad netlist-checks netlist-checks-bad

# from a clean checkout to the GDS after the ECO, then the project's own checks and the whole
# sign-off run on it; every part runs, and the target fails at the end if any part failed
.PHONY: signoff

SIGNOFF_VARIANT ?= eco

signoff: eco
	status=0; \
	for check in power-sources-current scan-sim reset-sim reset-sim-netlist netlist-checks final-floorplan; do \
	  $(MAKE) --no-print-directory $$check ROUTE_VARIANT=$(SIGNOFF_VARIANT) || { echo "$$check failed"; status=1; }; \
	done; \
	signoff run signoff/idu.toml -D variant=$(SIGNOFF_VARIANT) --out build/signoff/idu -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# feed points of the IR check, one pad for each rail every 50 um, written from the routed database;
# the committed file must equal a fresh one
.PHONY: power-sources power-sources-current final-floorplan

SOURCES_FILE ?= signoff/idu.sources.toml

power-sources:
	SOURCES_DB=$(ROUTE_RESULTS)/6_final.odb SOURCES_FILE=$(abspath $(SOURCES_FILE)) \
	  $(FLOW_RUN) RUN_SCRIPT=$(PROJECT_HOME)/flow/power_sources.tcl RUN_LOG_NAME_STEM=power_sources

power-sources-current:
	mkdir -p $(FLOW_WORK)/sources
	$(MAKE) --no-print-directory power-sources SOURCES_FILE=$(FLOW_WORK)/sources/idu.sources.toml
	cmp $(FLOW_WORK)/sources/idu.sources.toml signoff/idu.sources.toml

# outline, utilization, macros, pins and supply layers of the routed design
final-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED_DB=$(ROUTE_RESULTS)/6_final.odb
