# first router iteration on a window of a placed database (TRIAL_DB), with the marker breakdown
# by type, layer, unit and local utilization in build/trial/NAME/route_trial.txt
.PHONY: route-trial

TRIAL_DB ?= $(FLOW_RESULTS)/3_place.odb
TRIAL_NAME ?= place
TRIAL_X_LOW ?= 45
TRIAL_X_HIGH ?= 145
TRIAL_THREADS ?= 5
TRIAL_WORK := $(PROJECT_HOME)/build/trial
TRIAL_RESULTS := $(TRIAL_WORK)/results/asap7/idu/$(TRIAL_NAME)

route-trial:
	mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_DB) $(TRIAL_RESULTS)/trial_start.odb
	cp $(basename $(TRIAL_DB)).sdc $(TRIAL_RESULTS)/trial_start.sdc
	TRIAL_DB=trial_start.odb TRIAL_SDC=trial_start.sdc TRIAL_X_LOW=$(TRIAL_X_LOW) TRIAL_X_HIGH=$(TRIAL_X_HIGH) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_HOME)/flow/route.mk \
	  WORK_HOME=$(TRIAL_WORK) FLOW_VARIANT=$(TRIAL_NAME) NUM_CORES=$(TRIAL_THREADS) \
	  run RUN_SCRIPT=$(PROJECT_HOME)/flow/route_trial.tcl RUN_LOG_NAME_STEM=route_trial
	openroad -python -exit flow/route_markers.py $(TRIAL_RESULTS)/route_trial.odb \
	  $(TRIAL_WORK)/reports/asap7/idu/$(TRIAL_NAME)/route_trial_drc.rpt partial > $(TRIAL_WORK)/$(TRIAL_NAME).txt
	cat $(TRIAL_WORK)/$(TRIAL_NAME).txt
