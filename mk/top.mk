# Top level, pins, clocks and boot image

TOP_BUILD  := $(BUILD)/top
TOP_EXTRA  ?=
TOP_SEED   ?= 3
TRELLIS_DB ?= $(abspath $(dir $(shell command -v ecppack))../share/trellis/database)
TOP_IODB   := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
TOP_LPF    := constraints/pnt_top.lpf

CHECKS += pins-frozen lint-top synth-pack boot-image

.PHONY: pins-frozen lint-top synth-pack boot-image pnr-top

pins-frozen:
	$(PYTHON) flow/check_pins.py --lpf $(TOP_LPF) --table constraints/pins_frozen.csv \
	  --top rtl/top/pnt_top.sv --iodb $(TOP_IODB)

# pnt_top itself is linted with the core, so here every other module of the level
lint-top:
	for module in pnt_clocking pnt_reset_tree pnt_rx_pins pnt_tx_pins; do \
	  verilator --lint-only -Wall --top-module $$module flow/lint_top.vlt \
	    rtl/io/pnt_reset_sync.sv rtl/io/pnt_eclk_start.sv rtl/top/$$module.sv \
	    $$(yosys-config --datdir)/ecp5/cells_bb.v || exit 1; \
	done

synth-pack:
	flow/synth.sh $(TOP_BUILD)/synth/pnt_top.json $(TOP_EXTRA)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(TOP_BUILD)/synth/pnt_top.json \
	  --lpf $(TOP_LPF) --pack-only --write $(TOP_BUILD)/synth/packed.json --log $(TOP_BUILD)/synth/pack.log
	$(PYTHON) flow/check_clock_sources.py $(TOP_BUILD)/synth/packed.json

boot-image:
	flow/boot_image.sh $(TOP_BUILD)/boot $(TRELLIS_DB)

# Full place and route, pack and flash image of the top level (not in CI)
pnr-top:
	flow/synth.sh $(TOP_BUILD)/pnr/pnt_top.json $(TOP_EXTRA)
	flow/pnr.sh $(TOP_BUILD)/pnr/pnt_top.json $(TOP_BUILD)/pnr/seed$(TOP_SEED) $(TOP_SEED)
	$(PYTHON) flow/check_clock_sources.py $(TOP_BUILD)/pnr/seed$(TOP_SEED).routed.json
	flow/pack.sh $(TOP_BUILD)/pnr/seed$(TOP_SEED).config $(TOP_BUILD)/pnr/seed$(TOP_SEED).bit 0x50524D31
	$(PYTHON) flow/flash_image.py --primary $(TOP_BUILD)/pnr/seed$(TOP_SEED).bit \
	  --golden $(TOP_BUILD)/pnr/seed$(TOP_SEED).bit --output $(TOP_BUILD)/pnr/seed$(TOP_SEED).flash.bin
	$(PYTHON) flow/placement_picture.py $(TOP_BUILD)/pnr/seed$(TOP_SEED).routed.json \
	  $(TOP_BUILD)/pnr/seed$(TOP_SEED).placement.svg --title "pnt_top, LFE5U-85F-8 CABGA381, seed $(TOP_SEED)"
