# Top-level testbench: pnt_top at its pins against the model receiver

TOPTB_BUILD   := $(BUILD)/toptb
TOPTB_MODEL   := $(BUILD)/model/libpntmodel.a
TOPTB_DIRS    ?= rtl/core rtl/io rtl/bus rtl/top rtl/sim
TOPTB_FILES   ?=
TOPTB_RTL      = $(foreach dir,$(TOPTB_DIRS),$(wildcard $(dir)/*.sv))
TOPTB_HARNESS := tests/top/harness.cpp tests/top/stimulus.cpp tests/top/reference.cpp tests/top/controller.cpp \
                 tests/top/decoder.cpp
TOPTB_HEADERS := $(wildcard tests/top/*.hpp tests/top/*.svh)
TOPTB_JOBS    ?= 8
TOPTB_PLANT   ?= 0
TOPTB_TIMEOUT ?= 900

# sizes of pnt_top: short frames for CI, product sizes for the full run
TOPTB_SHORT := N=1024 L=32 D=64 U=96 S=256 SYNC_DELAY=3072
TOPTB_FULL  := N=4096 L=32 D=256 U=96 S=768 SYNC_DELAY=3072

# $(1) build name, $(2) sizes as NAME=value
define toptb_build
# The program is removed first, because Verilator's own make does not see a
# new model library and would not link it again.
$(TOPTB_BUILD)/$(1)/tb_top: $(TOPTB_HARNESS) $(TOPTB_HEADERS) tests/top/tb_top.sv $(TOPTB_RTL) $(TOPTB_FILES) $(TOPTB_MODEL)
	@mkdir -p $(TOPTB_BUILD)/$(1)
	@rm -f $$@
	verilator --cc --exe --build --timing -j $(TOPTB_JOBS) --timescale 1ps/1ps -O2 \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(TOPTB_BUILD)/$(1) --top-module tb_top -Itests/top \
	  rtl/core/pnt_pkg.sv $(TOPTB_FILES) $(addprefix -y ,$(TOPTB_DIRS)) rtl/sim/models.vlt tests/top/tb_top.sv \
	  $(abspath $(TOPTB_HARNESS)) $(addprefix -G,$(2)) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath model/include) -I$(abspath tests/top) $(addprefix -DTOP_,$(2))" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(TOPTB_MODEL))" -o tb_top \
	  > $(TOPTB_BUILD)/$(1)/verilate.log 2>&1 || { tail -n 40 $(TOPTB_BUILD)/$(1)/verilate.log; exit 1; }
endef

$(eval $(call toptb_build,short,$(TOPTB_SHORT)))
$(eval $(call toptb_build,full,$(TOPTB_FULL)))

# $(1) build name, $(2) case, $(3) run name
define toptb_run
	timeout $(TOPTB_TIMEOUT) $(TOPTB_BUILD)/$(1)/tb_top case=$(2) name=$(3) plant=$(TOPTB_PLANT) \
	  > $(TOPTB_BUILD)/$(3).log 2>&1; status=$$?; \
	  grep -v '^$(3): [0-9.]* us, phase' $(TOPTB_BUILD)/$(3).log | tail -n 40; \
	  test $$status -eq 0 && grep -q '^$(3) passed$$' $(TOPTB_BUILD)/$(3).log
endef

.PHONY: top-sim top-sim-full top-sim-planted

top-sim: $(TOPTB_BUILD)/short/tb_top
	$(call toptb_run,short,tests/cases/top-short.txt,top-sim)

CHECKS += top-sim

# Four checks run this one binary side by side, so it is built beforehand.
CHECKS_PREPARE += $(TOPTB_BUILD)/short/tb_top

# output enable cleared and set again inside a 4-QAM frame
top-sim-enable: $(TOPTB_BUILD)/short/tb_top
	$(call toptb_run,short,tests/cases/top-enable.txt,top-sim-enable)

# the start block committed again after a late commit, loop stopped from power-up
top-sim-recommit: $(TOPTB_BUILD)/short/tb_top
	$(call toptb_run,short,tests/cases/top-recommit.txt,top-sim-recommit)

# board reset and loss of lock of the link PLL inside valid data slots, and
# the reference stopped
top-sim-cut: $(TOPTB_BUILD)/short/tb_top
	$(call toptb_run,short,tests/cases/top-cut.txt,top-sim-cut)

CHECKS += top-sim-enable top-sim-recommit top-sim-cut
.PHONY: top-sim-enable top-sim-recommit top-sim-cut

# product sizes over several blocks, with its record in runs/toptb-full
top-sim-full: $(TOPTB_BUILD)/full/tb_top
	$(call toptb_run,full,tests/cases/top-full.txt,top-sim-full)

# The short run with bit 0 of one expected label flipped must stop on that
# label. TOPTB_PLANT picks the label, counted in compared vectors.
top-sim-planted: $(TOPTB_BUILD)/short/tb_top
	timeout $(TOPTB_TIMEOUT) $< case=tests/cases/top-short.txt name=top-sim-planted \
	  plant=$(or $(filter-out 0,$(TOPTB_PLANT)),20000) > $(TOPTB_BUILD)/top-sim-planted.log 2>&1; \
	  status=$$?; grep -m 3 ERROR $(TOPTB_BUILD)/top-sim-planted.log; \
	  test $$status -eq 1 && grep -q 'label mismatch' $(TOPTB_BUILD)/top-sim-planted.log

# product sizes, link A lost for 1 ms, with its record in runs/toptb-outage
top-sim-outage: $(TOPTB_BUILD)/full/tb_top
	$(call toptb_run,full,tests/cases/top-outage.txt,top-sim-outage)

.PHONY: top-sim-outage
