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

# a fresh checkout gives every file a new date, which would redo every stage, so scripts/stamp.py
# compares the content of each stage's inputs, its settings and the stage before with a stamp of
# the last run. It removes the results when they differ and dates them as current otherwise.
STAMP = scripts/stamp.py $(FLOW_WORK)
RTL_FILES = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.v)))

synth:
	@$(STAMP) check $(FLOW_VARIANT)/1_synth.odb --sections 'design template macros corners synthesis' \
	  --value 'DONT_USE_CELLS=$(DONT_USE_CELLS)' $(RTL_FILES) flow/synth.tcl flow/abc_delay.script constraints/func.sdc
	$(ORFS) synth
	@$(STAMP) record $(FLOW_VARIANT)/1_synth.odb

floorplan: synth
	@$(STAMP) check $(FLOW_VARIANT)/2_1_floorplan.odb --after $(FLOW_VARIANT)/1_synth.odb \
	  --sections floorplan flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc
	@$(STAMP) check $(FLOW_VARIANT)/2_4_floorplan_pdn.odb --after $(FLOW_VARIANT)/2_1_floorplan.odb \
	  flow/tapcell.tcl flow/pdn.tcl flow/pdn_m8.tcl
	$(ORFS) floorplan
	@$(STAMP) record $(FLOW_VARIANT)/2_1_floorplan.odb $(FLOW_VARIANT)/2_4_floorplan_pdn.odb

GLOBAL_PLACE_STAMP = $(FLOW_VARIANT)/3_3_place_gp.odb --after $(FLOW_VARIANT)/2_4_floorplan_pdn.odb \
  --sections 'placement reports' flow/global_place.tcl

place: floorplan
	@$(STAMP) check $(GLOBAL_PLACE_STAMP)
	@$(STAMP) check $(FLOW_VARIANT)/3_4_place_resized.odb --after $(FLOW_VARIANT)/3_3_place_gp.odb \
	  --sections repair
	@$(STAMP) check $(FLOW_VARIANT)/3_5_place_dp.odb --after $(FLOW_VARIANT)/3_4_place_resized.odb \
	  flow/detail_place.tcl flow/timing.tcl
	$(ORFS) place
	@$(STAMP) record $(FLOW_VARIANT)/3_3_place_gp.odb $(FLOW_VARIANT)/3_4_place_resized.odb \
	  $(FLOW_VARIANT)/3_5_place_dp.odb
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
	@$(STAMP) check $(GLOBAL_PLACE_STAMP)
	$(ORFS) $(CI_DB)
	@$(STAMP) record $(FLOW_VARIANT)/3_3_place_gp.odb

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

# stamps: make with stand-in tools on a copy of the checkout, new dates and edited inputs
.PHONY: stamp-test stamp-test-bad

stamp-test:
	python3 tests/test_stamps.py

# the stamp test must fail on a stamp script that reads no file content
STAMP_BAD := $(FLOW_WORK)/bad/stamp_blind.py

stamp-test-bad:
	mkdir -p $(FLOW_WORK)/bad
	sed 's/digest.update(block)/pass/' scripts/stamp.py > $(STAMP_BAD)
	! cmp -s scripts/stamp.py $(STAMP_BAD)
	if python3 tests/test_stamps.py --stamp $(STAMP_BAD) --work build/stamp_test_bad \
	  > $(FLOW_WORK)/bad/stamp_test.log 2>&1; then \
	  echo "the stamp test passed a stamp script that reads no file content"; exit 1; \
	fi
	cat $(FLOW_WORK)/bad/stamp_test.log
	grep -q "^FAIL: RTL comment, synthesis: ran nothing" $(FLOW_WORK)/bad/stamp_test.log
	grep -q "^STAMP TEST FAIL" $(FLOW_WORK)/bad/stamp_test.log
	@echo "The stamp test failed on the stamp script that reads no file content, as it must."

include scripts/checks.mk
include flow/backend.mk
include scripts/views.mk
include scripts/hold.mk
include scripts/unit_image.mk
include scripts/route_trial.mk
include eco/held_group.mk
include scripts/latency.mk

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
ci: model reset-sim bench held-group-bench-ci latency-cases latency-cases-bad held-group-copy-bad flow-ci floorplan-bad \
  constraints-bad hold-repair-bad netlist-checks netlist-checks-bad stamp-test stamp-test-bad

# from a clean checkout to GDS through the ECO on extracted parasitics, the threshold-voltage swap
# and the held-group ECO, then the project's own checks, the whole sign-off run and the hand-off
# views; every part runs, and the target fails at the end if any part failed. SIGNOFF_VARIANT=vt
# builds and judges release 1.7's database as released, eco or route an earlier database, and
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
.PHONY: signoff

SIGNOFF_VARIANT ?= held_group
SIGNOFF_ARGS ?=

ifeq ($(SIGNOFF_VARIANT),held_group)
SIGNOFF_BUILD := held-group held-group-synth
SIGNOFF_CONFIG := signoff/held_group.toml
SIGNOFF_OUT := build/signoff/held_group
SIGNOFF_RESET_SIM := held-group-reset-sim latency-cases
else
SIGNOFF_BUILD := $(or $(filter vt-swap eco,$(SIGNOFF_VARIANT:vt=vt-swap)),gds)
SIGNOFF_CONFIG := signoff/idu.toml -D variant=$(SIGNOFF_VARIANT)
SIGNOFF_OUT := build/signoff/idu
SIGNOFF_RESET_SIM := reset-sim
endif

signoff: $(SIGNOFF_BUILD)
	status=0; \
	for check in power-sources-current pin-order-current scan-sim $(SIGNOFF_RESET_SIM) reset-sim-netlist \
	  netlist-checks final-floorplan; do \
	  $(MAKE) --no-print-directory $$check ROUTE_VARIANT=$(SIGNOFF_VARIANT) || { echo "$$check failed"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views ROUTE_VARIANT=$(SIGNOFF_VARIANT) SIGNOFF_DIR=$(SIGNOFF_OUT) || \
	  { echo "views failed"; status=1; }; \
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
