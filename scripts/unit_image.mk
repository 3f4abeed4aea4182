# picture of the placed cells coloured by unit
.PHONY: unit-image

UNIT_DB ?= $(ROUTE_RESULTS)/6_final.odb
UNIT_IMAGE ?= $(FLOW_WORK)/units.png
UNIT_TITLE ?= idu, $(notdir $(patsubst %/,%,$(dir $(UNIT_DB))))/$(notdir $(UNIT_DB))

unit-image:
	mkdir -p $(dir $(UNIT_IMAGE))
	openroad -python -exit flow/unit_image.py $(UNIT_DB) $(UNIT_IMAGE) '$(UNIT_TITLE)'
