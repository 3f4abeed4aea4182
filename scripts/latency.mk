# latency cases of the directed bench: the mended copy must pass, and the checkout's RTL must fail
.PHONY: latency-cases latency-cases-bad

LATENCY_RTL ?= build/held_group/src/rtl
LATENCY_BAD := build/latency/bad

latency-cases: $(if $(filter build/held_group/src/rtl,$(LATENCY_RTL)),held-group-copy)
	scripts/latency_cases.sh $(LATENCY_RTL)

# before the mend a held group lets a four-lane window reach 11 cycles, and three lanes elaborate
latency-cases-bad:
	mkdir -p $(LATENCY_BAD)
	if scripts/latency_cases.sh rtl > $(LATENCY_BAD)/latency_cases.log 2>&1; then \
	  cat $(LATENCY_BAD)/latency_cases.log; echo "the latency cases passed the RTL before the mend"; exit 1; \
	fi
	cat $(LATENCY_BAD)/latency_cases.log
	grep -qx "LATENCY FAIL" $(LATENCY_BAD)/latency_cases.log
	grep -q "^ready_rise, 4 lanes, hop_ready low in cycle 9: worst 11 cycles (window taken in cycle 10, .* taken in cycles 1 2 6 10 .*: FAIL$$" \
	  $(LATENCY_BAD)/latency_cases.log
	for low in 13 17 21; do \
	  grep -q "^ready_rise, 4 lanes, hop_ready low in cycle $$low: worst 11 cycles .*: FAIL$$" \
	    $(LATENCY_BAD)/latency_cases.log || exit 1; \
	done
	grep -qx "3 lanes: elaborated" $(LATENCY_BAD)/latency_cases.log
	grep -q "^three_lanes_high, 3 lanes, elaborated: worst 14 cycles (window taken in cycle 8, .* taken in cycles 1 2 8: FAIL$$" \
	  $(LATENCY_BAD)/latency_cases.log
	for low in 7 13 19; do \
	  grep -q "^ready_rise, 3 lanes, elaborated, hop_ready low in cycle $$low: worst 15 cycles .*: FAIL$$" \
	    $(LATENCY_BAD)/latency_cases.log || exit 1; \
	done
	@echo "The latency cases failed on the RTL before the mend, as they must."
