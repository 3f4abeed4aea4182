# release 1.4: the lock rule as an ECO on release 1.3's database after the threshold-voltage swap
LOCK_RULE_RESULTS := $(FLOW_WORK)/results/asap7/idu/lock_rule
LOCK_RULE_LOGS := $(FLOW_WORK)/logs/asap7/idu/lock_rule

LOCK_RULE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/route.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=lock_rule NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ROUTE_DONT_USE)'

.PHONY: lock-rule

# the edit, then routing passes of the changed nets, each followed by a rule check of the region,
# at the router's thread count; each pass after the first repairs the database of the one before
lock-rule: vt-swap
	@$(STAMP) check lock_rule/5_route.odb --after vt/6_final.gds eco/lock_rule.tcl eco/lock_rule_route.tcl \
	  eco/lock_rule_check.tcl
	@$(STAMP) check lock_rule/6_final.gds --after lock_rule/5_route.odb $(FINAL_INPUTS) eco/lock_rule_final.tcl
	$(MAKE) --no-print-directory $(LOCK_RULE_RESULTS)/6_final.gds
	@$(STAMP) record lock_rule/5_route.odb lock_rule/6_final.gds

$(VT_RESULTS)/6_final.odb: ;

$(LOCK_RULE_RESULTS)/5_route.odb: $(VT_RESULTS)/6_final.odb eco/lock_rule.tcl eco/lock_rule_route.tcl eco/lock_rule_check.tcl
	mkdir -p $(LOCK_RULE_RESULTS)
	rm -f $(FLOW_WORK)/reports/asap7/idu/lock_rule/lock_rule_drc*
	cp $(VT_RESULTS)/6_final.odb $(LOCK_RULE_RESULTS)/lock_rule_start.odb
	cp $(VT_RESULTS)/6_final.sdc $(LOCK_RULE_RESULTS)/lock_rule_start.sdc
	cp $(VT_RESULTS)/6_final.def $(LOCK_RULE_RESULTS)/lock_rule_start.def
	cp $(VT_RESULTS)/scan_chains.txt $(LOCK_RULE_RESULTS)/scan_chains.txt
	$(LOCK_RULE_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(PROJECT_HOME)/eco/lock_rule.tcl \
	  RUN_LOG_NAME_STEM=lock_rule
	rm -f $(addprefix $(LOCK_RULE_RESULTS)/lock_rule_,routed.txt kept.txt pending.txt pass.odb pass.def) \
	  $(LOCK_RULE_LOGS)/lock_rule_route_*.log $(LOCK_RULE_LOGS)/lock_rule_check_*.log
	for pass in 1 2 3 4 5 6; do \
	  if $(LOCK_RULE_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(PROJECT_HOME)/eco/lock_rule_route.tcl \
	    RUN_LOG_NAME_STEM=lock_rule_route_$$pass && \
	    $(LOCK_RULE_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(PROJECT_HOME)/eco/lock_rule_check.tcl \
	    RUN_LOG_NAME_STEM=lock_rule_check_$$pass; then break; fi; \
	  grep -q "FLW-1319" $(LOCK_RULE_LOGS)/lock_rule_check_$$pass.log && [ $$pass -lt 6 ] || exit 1; \
	done
	test -f $@

# the flow's fill and constraint steps, the final step of eco/lock_rule_final.tcl, and the GDS
$(LOCK_RULE_RESULTS)/6_final.gds: $(LOCK_RULE_RESULTS)/5_route.odb $(FINAL_INPUTS) eco/lock_rule_final.tcl
	$(LOCK_RULE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(LOCK_RULE_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/eco/lock_rule_final.tcl RUN_LOG_NAME_STEM=6_report
	$(LOCK_RULE_ORFS) do-gds

# the patched RTL, synthesised as the flow synthesises the frozen RTL, for the equivalence check
.PHONY: lock-rule-copy lock-rule-model lock-rule-synth lock-rule-reset-sim

lock-rule-copy:
	eco/lock_rule_copy.sh

lock-rule-model:
	eco/lock_rule_copy.sh --model

lock-rule-synth: lock-rule-copy
	$(MAKE) --no-print-directory synth FLOW_VARIANT=lock_rule_synth \
	  VERILOG_FILES="$$(ls $(PROJECT_HOME)/build/lock_rule/src/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

lock-rule-reset-sim: lock-rule-copy
	build/lock_rule/src/scripts/reset_sim.sh

# bench, coverage, mutants and faults of the patched copy
.PHONY: lock-rule-bench lock-rule-copy-bad

lock-rule-bench: lock-rule-copy
	signoff run signoff/lock_rule.toml --only lock,design,bench,coverage,mutants,faults \
	  --out build/signoff/lock_rule.bench -j $(SIGNOFF_JOBS)

# the copy must fail on a patch whose context no longer matches the checkout
LOCK_RULE_BAD := build/lock_rule/bad

lock-rule-copy-bad:
	mkdir -p $(LOCK_RULE_BAD)
	sed 's/^   assign repeat_allowed = selects\[30\];/   assign repeat_allowed = selects[31];/' eco/lock_rule.patch \
	  > $(LOCK_RULE_BAD)/stale_context.patch
	! cmp -s eco/lock_rule.patch $(LOCK_RULE_BAD)/stale_context.patch
	if eco/lock_rule_copy.sh --patch $(LOCK_RULE_BAD)/stale_context.patch > $(LOCK_RULE_BAD)/copy.log 2>&1; then \
	  echo "the copy script applied a patch whose context does not match"; exit 1; \
	fi
	cat $(LOCK_RULE_BAD)/copy.log
	grep -q "does not apply to this checkout" $(LOCK_RULE_BAD)/copy.log
	@echo "The copy script failed on the stale patch, as it must."

# picture of the region that the ECO changed: new cells, the nets routed again and the cells around them
.PHONY: lock-rule-image

LOCK_RULE_IMAGE ?= $(FLOW_WORK)/lock_rule.png

lock-rule-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -zz -rd layout_def=$(LOCK_RULE_RESULTS)/6_final.def \
	  -rd released=$(LOCK_RULE_RESULTS)/lock_rule_routed.txt -rd image=$(abspath $(LOCK_RULE_IMAGE)) \
	  -r eco/lock_rule_image.py
