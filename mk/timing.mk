# Timing closure of the whole device: routed clocks, hold and clock crossings

TIMING_BUILD ?= $(BUILD)/timing
TIMING_SEEDS ?= 1 2 3 4

CHECKS += timing-scripts

.PHONY: timing-scripts timing-closure closure-synth

timing-scripts:
	$(PYTHON) tests/timing/test_checks.py

# Synthesis, then place and route on every seed side by side (not in CI,
# 50 to 90 minutes, one core per seed to place and three to route). Each
# seed's log is checked for clock targets, hold and crossing bounds, its
# routed netlist for the dedicated clock sources, its SPI pad paths against
# the interface budgets, router2's congestion at its last iteration is
# summarized, its interface figures are listed, and its placement is drawn.
# flow/pnr.sh ends a seed whose router diverges, and one that runs into its
# time limit, so the target always runs to its end. A seed that misses, or
# was stopped, is reported and does not stop the target, which fails only
# when the closure bar is not met or a report of a routed seed fails.
# A broken SPI budget (check_interface.py exits 1) is a miss of that seed,
# and a check that cannot judge (exit 2) fails the target. The interface
# figures list the hops that nextpnr does not time instead of failing.
TIMING_FLOORPLAN ?= flow/anchors.py
CLOSURE_BUILD    := $(TIMING_BUILD)/closure
CLOSURE_NETLIST  := $(CLOSURE_BUILD)/pnt_top.json

$(CLOSURE_NETLIST): $(shell cat flow/rtl_files.f) flow/cell_interfaces.sv flow/synth.sh
	flow/synth.sh $@

closure-synth: $(CLOSURE_NETLIST)

# the same netlist as Verilog, for the netlist smoke test
$(NETLIST_V): $(CLOSURE_NETLIST)
	@mkdir -p $(dir $@)
	yosys -q -l $(@:.v=.log) -p "read_json $<; write_verilog -noattr $@"

timing-closure: $(CLOSURE_NETLIST)
	rm -rf $(CLOSURE_BUILD)/seed* $(CLOSURE_BUILD)/closure.txt
	for seed in $(TIMING_SEEDS); do \
	  PNR_FLOORPLAN=$(TIMING_FLOORPLAN) PNR_HEATMAP=$(CLOSURE_BUILD)/seed$$seed.congestion/map \
	    flow/pnr.sh $(CLOSURE_NETLIST) $(CLOSURE_BUILD)/seed$$seed $$seed \
	    > $(CLOSURE_BUILD)/seed$$seed.out 2>&1 & \
	done; wait
	status=0; \
	for seed in $(TIMING_SEEDS); do \
	  stop=$$(cat $(CLOSURE_BUILD)/seed$$seed.diverged $(CLOSURE_BUILD)/seed$$seed.timeout \
	    $(CLOSURE_BUILD)/seed$$seed.watch-failed 2> /dev/null | head -n 1); \
	  if [ -n "$$stop" ]; then echo "seed $$seed: $$stop"; fi; \
	  if [ ! -f $(CLOSURE_BUILD)/seed$$seed.routed.json ]; then [ -n "$$stop" ] || echo "seed $$seed: not routed"; continue; fi; \
	  $(PYTHON) flow/check_clock_sources.py $(CLOSURE_BUILD)/seed$$seed.routed.json || status=1; \
	  $(PYTHON) flow/check_interface.py $(CLOSURE_BUILD)/seed$$seed > $(CLOSURE_BUILD)/seed$$seed.interface.txt; \
	    [ $$? -lt 2 ] || { cat $(CLOSURE_BUILD)/seed$$seed.interface.txt; status=1; }; \
	  $(PYTHON) flow/interface_report.py --missing-ok $(CLOSURE_BUILD)/seed$$seed.log \
	    $(CLOSURE_BUILD)/seed$$seed.report.json $(CLOSURE_BUILD)/seed$$seed.routed.json \
	    > $(CLOSURE_BUILD)/seed$$seed.figures.txt || status=1; \
	  $(PYTHON) flow/net_report.py $(CLOSURE_BUILD)/seed$$seed.report.json > $(CLOSURE_BUILD)/seed$$seed.nets.txt || status=1; \
	  $(PYTHON) flow/congestion_report.py $(CLOSURE_BUILD)/seed$$seed.congestion/map > $(CLOSURE_BUILD)/seed$$seed.congestion.txt || status=1; \
	  $(PYTHON) flow/placement_png.py $(CLOSURE_BUILD)/seed$$seed.routed.json $(CLOSURE_BUILD)/seed$$seed.png || status=1; \
	done; \
	$(PYTHON) flow/closure_bar.py $(CLOSURE_BUILD) --seeds "$(TIMING_SEEDS)" --release-seed $(RELEASE_SEED) \
	  > $(CLOSURE_BUILD)/closure.txt || status=1; \
	cat $(CLOSURE_BUILD)/closure.txt; exit $$status
