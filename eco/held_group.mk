# release 1.8: the held group in the latency credit as an ECO on release 1.7's database after the
# threshold-voltage swap
HELD_GROUP_RESULTS := $(FLOW_WORK)/results/asap7/idu/held_group
HELD_GROUP_LOGS := $(FLOW_WORK)/logs/asap7/idu/held_group

HELD_GROUP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_HOME)/flow/route.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=held_group NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ROUTE_DONT_USE)'

.PHONY: held-group

# the edit, then routing passes of the changed nets, each followed by a rule check of the region,
# at the router's thread count; each pass after the first repairs the database of the one before
held-group: vt-swap
	@$(STAMP) check held_group/5_route.odb --after vt/6_final.gds eco/held_group.tcl eco/held_group_route.tcl \
	  eco/held_group_check.tcl
	@$(STAMP) check held_group/6_final.gds --after held_group/5_route.odb $(FINAL_INPUTS) eco/held_group_final.tcl
	$(MAKE) --no-print-directory $(HELD_GROUP_RESULTS)/6_final.gds
	@$(STAMP) record held_group/5_route.odb held_group/6_final.gds

$(VT_RESULTS)/6_final.odb: ;

$(HELD_GROUP_RESULTS)/5_route.odb: $(VT_RESULTS)/6_final.odb eco/held_group.tcl eco/held_group_route.tcl \
  eco/held_group_check.tcl
	mkdir -p $(HELD_GROUP_RESULTS)
	rm -f $(FLOW_WORK)/reports/asap7/idu/held_group/held_group_drc*
	cp $(VT_RESULTS)/6_final.odb $(HELD_GROUP_RESULTS)/held_group_start.odb
	cp $(VT_RESULTS)/6_final.sdc $(HELD_GROUP_RESULTS)/held_group_start.sdc
	cp $(VT_RESULTS)/6_final.def $(HELD_GROUP_RESULTS)/held_group_start.def
	cp $(VT_RESULTS)/scan_chains.txt $(HELD_GROUP_RESULTS)/scan_chains.txt
	$(HELD_GROUP_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(PROJECT_HOME)/eco/held_group.tcl \
	  RUN_LOG_NAME_STEM=held_group
	rm -f $(addprefix $(HELD_GROUP_RESULTS)/held_group_,routed.txt kept.txt pending.txt pass.odb pass.def) \
	  $(HELD_GROUP_LOGS)/held_group_route_*.log $(HELD_GROUP_LOGS)/held_group_check_*.log
	for pass in 1 2 3 4 5 6; do \
	  if $(HELD_GROUP_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(PROJECT_HOME)/eco/held_group_route.tcl \
	    RUN_LOG_NAME_STEM=held_group_route_$$pass && \
	    $(HELD_GROUP_ORFS) NUM_CORES=$(DRT_CORES) run RUN_SCRIPT=$(PROJECT_HOME)/eco/held_group_check.tcl \
	    RUN_LOG_NAME_STEM=held_group_check_$$pass; then break; fi; \
	  grep -q "FLW-1319" $(HELD_GROUP_LOGS)/held_group_check_$$pass.log && [ $$pass -lt 6 ] || exit 1; \
	done
	test -f $@

# the flow's fill and constraint steps, the final step of eco/held_group_final.tcl, and the GDS
$(HELD_GROUP_RESULTS)/6_final.gds: $(HELD_GROUP_RESULTS)/5_route.odb $(FINAL_INPUTS) eco/held_group_final.tcl
	$(HELD_GROUP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(HELD_GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_HOME)/eco/held_group_final.tcl RUN_LOG_NAME_STEM=6_report
	$(HELD_GROUP_ORFS) do-gds

# the patched RTL, synthesised as the flow synthesises the frozen RTL, for the equivalence check
.PHONY: held-group-copy held-group-model held-group-synth held-group-reset-sim

held-group-copy:
	eco/held_group_copy.sh

held-group-model:
	eco/held_group_copy.sh --model

held-group-synth: held-group-copy
	$(MAKE) --no-print-directory synth FLOW_VARIANT=held_group_synth \
	  VERILOG_FILES="$$(ls $(PROJECT_HOME)/build/held_group/src/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')"

held-group-reset-sim: held-group-copy
	build/held_group/src/scripts/reset_sim.sh

# bench, coverage, mutants and faults of the patched copy; continuous integration runs the bench alone
.PHONY: held-group-bench held-group-bench-ci held-group-copy-bad

held-group-bench: held-group-copy
	signoff run signoff/held_group.toml --only lock,design,bench,coverage,mutants,faults \
	  --out build/signoff/held_group.bench -j $(SIGNOFF_JOBS)

held-group-bench-ci: held-group-copy
	signoff run signoff/held_group.toml --only lock,design,bench \
	  --out build/signoff/held_group.bench -j $(SIGNOFF_JOBS)

# the copy must fail on a patch whose context no longer matches the checkout; the failed copy is then
# made again from the committed patch, since later targets read it
HELD_GROUP_BAD := build/held_group/bad

held-group-copy-bad:
	mkdir -p $(HELD_GROUP_BAD)
	sed 's/^   assign owed_finished = owed - {2.b00, left} + 5.d1;/   assign owed_finished = owed - {2'"'"'b00, left} + 5'"'"'d2;/' \
	  eco/held_group.patch > $(HELD_GROUP_BAD)/stale_context.patch
	! cmp -s eco/held_group.patch $(HELD_GROUP_BAD)/stale_context.patch
	if eco/held_group_copy.sh --patch $(HELD_GROUP_BAD)/stale_context.patch > $(HELD_GROUP_BAD)/copy.log 2>&1; then \
	  echo "the copy script applied a patch whose context does not match"; exit 1; \
	fi
	cat $(HELD_GROUP_BAD)/copy.log
	grep -q "does not apply to this checkout" $(HELD_GROUP_BAD)/copy.log
	@echo "The copy script failed on the stale patch, as it must."
	eco/held_group_copy.sh

# picture of the region that the ECO changed: new cells, the nets routed again and the cells around them
.PHONY: held-group-image

HELD_GROUP_IMAGE ?= $(FLOW_WORK)/held_group.png

held-group-image:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -zz -rd layout_def=$(HELD_GROUP_RESULTS)/6_final.def \
	  -rd released=$(HELD_GROUP_RESULTS)/held_group_routed.txt -rd image=$(abspath $(HELD_GROUP_IMAGE)) \
	  -r eco/held_group_image.py
