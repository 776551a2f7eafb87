# LVDS lanes: lint, lane testbenches, out-of-context timing

LANES_BUILD  := $(BUILD)/lanes
LANES_IO     ?= rtl/io
LANES_RTL     = $(LANES_IO)/pnt_sync_bit.sv $(LANES_IO)/pnt_reset_sync.sv \
                $(LANES_IO)/pnt_sync_counter.sv $(LANES_IO)/pnt_async_fifo.sv \
                $(LANES_IO)/pnt_eclk_start.sv $(LANES_IO)/pnt_rx_clock_control.sv \
                $(LANES_IO)/pnt_rx_lane.sv $(LANES_IO)/pnt_rx_link.sv \
                $(LANES_IO)/pnt_tx_link.sv
LANES_MODELS := rtl/sim/DELAYF.sv rtl/sim/IDDRX2F.sv rtl/sim/ODDRX2F.sv \
                rtl/sim/ECLKSYNCB.sv rtl/sim/CLKDIVF.sv rtl/sim/EHXPLLL.sv
LANES_TB_RX  := tests/lanes/tb_delay.sv tests/lanes/tb_rx_link.sv
LANES_TB_TX  := tests/lanes/tb_tx_link.sv
LANES_SEED   ?= 1
LANES_TAG    ?= main
LANES_ARGS   ?=

LANES_VERILATOR = verilator --binary --timing -O2 --timescale 1ps/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
                  -CFLAGS -O1 -j 4

CHECKS += lint-lanes lanes-rx lanes-tx lanes-fifo lanes-rx-losses

.PHONY: lint-lanes lanes-rx lanes-tx lanes-fifo lanes-rx-losses lanes-long lanes-icarus ooc-lanes ooc-tx-link

lint-lanes:
	for top in pnt_rx_link pnt_tx_link pnt_rx_clock_control; do \
	  verilator --lint-only -Wall --timing --timescale 1ps/1ps rtl/sim/models.vlt \
	    $(LANES_MODELS) $(LANES_RTL) --top-module $$top || exit 1; \
	done
	verilator --lint-only -Wall --timing --timescale 1ps/1ps rtl/sim/models.vlt \
	  $(LANES_MODELS) $(LANES_RTL) --top-module pnt_rx_link -GEXTERNAL_IO=1

# $(1) tb name, $(2) sources, $(3) run arguments
define lanes_run
	rm -rf $(LANES_BUILD)/$(LANES_TAG)/$(1)
	mkdir -p $(LANES_BUILD)/$(LANES_TAG)
	$(LANES_VERILATOR) --Mdir $(LANES_BUILD)/$(LANES_TAG)/$(1) --top-module $(1) -o $(1) \
	  $(LANES_MODELS) $(LANES_RTL) $(2) > $(LANES_BUILD)/$(LANES_TAG)/$(1).build.log 2>&1 \
	  || { tail -20 $(LANES_BUILD)/$(LANES_TAG)/$(1).build.log; exit 1; }
	timeout 600 $(LANES_BUILD)/$(LANES_TAG)/$(1)/$(1) $(3) > $(LANES_BUILD)/$(LANES_TAG)/$(1).log 2>&1; \
	  status=$$?; grep -v '^-' $(LANES_BUILD)/$(LANES_TAG)/$(1).log | tail -25; \
	  test $$status -eq 0 && grep -q '^PASS $(1)' $(LANES_BUILD)/$(LANES_TAG)/$(1).log
endef

lanes-rx:
	$(call lanes_run,tb_rx_link,$(LANES_TB_RX),+seed=$(LANES_SEED) $(LANES_ARGS))

lanes-tx:
	$(call lanes_run,tb_tx_link,$(LANES_TB_TX),+seed=$(LANES_SEED) $(LANES_ARGS))

# restart count over a lost forwarded clock, a restart request and an
# alignment time-out
lanes-rx-losses:
	$(MAKE) --no-print-directory lanes-rx LANES_TAG=losses LANES_ARGS=+losses

# the clock-crossing FIFO alone, with resets inside the read clock period
lanes-fifo:
	$(call lanes_run,tb_async_fifo,tests/lanes/tb_async_fifo.sv,)

# full-length traffic and a 1 ms outage, three seeds each, and the receive
# link with its delay and DDR cells outside
lanes-long:
	for seed in 1 2 3; do \
	  $(MAKE) --no-print-directory lanes-rx lanes-tx LANES_SEED=$$seed \
	    LANES_TAG=long-$$seed LANES_ARGS=+long || exit 1; \
	done
	$(MAKE) --no-print-directory lanes-rx LANES_TAG=external \
	  LANES_TB_RX="-DEXTERNAL_IO $(LANES_TB_RX)"

# the same testbenches in Icarus
lanes-icarus:
	mkdir -p $(LANES_BUILD)/icarus
	for tb in tb_rx_link tb_tx_link; do \
	  iverilog -g2012 -o $(LANES_BUILD)/icarus/$$tb.vvp -s $$tb \
	    $(LANES_MODELS) $(LANES_RTL) tests/lanes/tb_delay.sv tests/lanes/$$tb.sv || exit 1; \
	  timeout 1200 vvp -n $(LANES_BUILD)/icarus/$$tb.vvp +seed=$(LANES_SEED) \
	    > $(LANES_BUILD)/icarus/$$tb.log 2>&1; status=$$?; \
	  tail -5 $(LANES_BUILD)/icarus/$$tb.log; \
	  test $$status -eq 0 && grep -q "^PASS $$tb" $(LANES_BUILD)/icarus/$$tb.log || exit 1; \
	done

# Both receive links placed and routed alone, each on its own clock.
# IDDRX2F and DELAYF cannot be placed out of context, so fabric stand-ins
# take their place.
LANES_OOC := $(LANES_BUILD)/ooc

ooc-lanes:
	mkdir -p $(LANES_OOC)
	printf 'ctx.addClock("rx_a_sclk", 200)\nctx.addClock("rx_b_sclk", 200)\nctx.addClock("dp_clk", 112)\n' \
	  > $(LANES_OOC)/clocks.py
	yosys -q -l $(LANES_OOC)/yosys.log -p "read_slang tests/lanes/ooc_primitives.sv tests/lanes/ooc_rx_links.sv \
	  $(filter-out %pnt_tx_link.sv %pnt_eclk_start.sv %pnt_rx_clock_control.sv,$(LANES_RTL)) --top ooc_rx_links; \
	  synth_ecp5 -nowidelut -top ooc_rx_links -json $(LANES_OOC)/rx_links.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(LANES_OOC)/rx_links.json --pre-pack $(LANES_OOC)/clocks.py \
	  --report $(LANES_OOC)/report.json > $(LANES_OOC)/nextpnr.log 2>&1; \
	  status=$$?; grep -E 'Max frequency|Total (LUT4s|DFFs)' $(LANES_OOC)/nextpnr.log; exit $$status

# Transmit link alone, with the top level's ODDRX2F cells left outside
LANES_OOC_TX := $(LANES_BUILD)/ooc-tx

ooc-tx-link:
	mkdir -p $(LANES_OOC_TX)
	printf 'ctx.addClock("tx_sclk", 200)\nctx.addClock("dp_clk", 112)\n' > $(LANES_OOC_TX)/clocks.py
	yosys -q -l $(LANES_OOC_TX)/yosys.log -p "read_slang \
	  $(filter-out %pnt_rx_lane.sv %pnt_rx_link.sv %pnt_eclk_start.sv %pnt_rx_clock_control.sv,$(LANES_RTL)) \
	  --top pnt_tx_link -G EXTERNAL_IO=1; \
	  synth_ecp5 -nowidelut -top pnt_tx_link -json $(LANES_OOC_TX)/tx_link.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(LANES_OOC_TX)/tx_link.json --pre-pack $(LANES_OOC_TX)/clocks.py \
	  --report $(LANES_OOC_TX)/report.json > $(LANES_OOC_TX)/nextpnr.log 2>&1; \
	  status=$$?; grep -E 'Max frequency|Total (LUT4s|DFFs)' $(LANES_OOC_TX)/nextpnr.log; exit $$status
