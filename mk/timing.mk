# Timing closure of the whole device: routed clocks, hold and clock crossings

TIMING_BUILD ?= $(BUILD)/timing
TIMING_SEEDS ?= 1 2 3 4

CHECKS += timing-scripts

.PHONY: timing-scripts timing-closure

timing-scripts:
	$(PYTHON) tests/timing/test_checks.py

# Synthesis, then place and route on every seed side by side (not in CI,
# about 40 minutes, one core per seed to place and four to route). Each
# seed's log is checked for clock targets, hold and crossing bounds, router2's
# congestion at its last iteration is summarized, and its placement is drawn.
TIMING_FLOORPLAN ?= flow/anchors.py
CLOSURE_BUILD    := $(TIMING_BUILD)/closure

timing-closure:
	flow/synth.sh $(CLOSURE_BUILD)/pnt_top.json
	for seed in $(TIMING_SEEDS); do \
	  PNR_FLOORPLAN=$(TIMING_FLOORPLAN) PNR_HEATMAP=$(CLOSURE_BUILD)/seed$$seed.congestion/map \
	    flow/pnr.sh $(CLOSURE_BUILD)/pnt_top.json $(CLOSURE_BUILD)/seed$$seed $$seed \
	    > $(CLOSURE_BUILD)/seed$$seed.out 2>&1 & \
	done; wait
	status=0; \
	for seed in $(TIMING_SEEDS); do \
	  echo "seed $$seed"; \
	  $(PYTHON) flow/check_timing.py $(CLOSURE_BUILD)/seed$$seed.log || status=1; \
	  $(PYTHON) flow/check_crossings.py $(CLOSURE_BUILD)/seed$$seed.log --report $(CLOSURE_BUILD)/seed$$seed.report.json || status=1; \
	  $(PYTHON) flow/net_report.py $(CLOSURE_BUILD)/seed$$seed.report.json > $(CLOSURE_BUILD)/seed$$seed.nets.txt || status=1; \
	  $(PYTHON) flow/congestion_report.py $(CLOSURE_BUILD)/seed$$seed.congestion/map > $(CLOSURE_BUILD)/seed$$seed.congestion.txt || status=1; \
	  $(PYTHON) flow/placement_png.py $(CLOSURE_BUILD)/seed$$seed.routed.json $(CLOSURE_BUILD)/seed$$seed.png || status=1; \
	done; \
	exit $$status
