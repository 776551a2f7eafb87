# Release checks: four-state run, netlist smoke test and line coverage

RELEASE_BUILD := $(BUILD)/release

# Four-state run (Icarus)

FOURSTATE_BUILD  := $(RELEASE_BUILD)/fourstate
FOURSTATE_RTL    ?= rtl
FOURSTATE_PLANT  ?= tb_fourstate.dut.core.datapath.u_final.out_valid
FOURSTATE_SOURCES = $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(shell cat flow/rtl_files.f)) \
  $(wildcard $(FOURSTATE_RTL)/sim/*.sv) $(if $(wildcard $(FOURSTATE_RTL)/sim/ECLKBRIDGECS.sv),,tests/top/ECLKBRIDGECS.sv) \
  tests/fourstate/tb_fourstate.sv

# $(1) run name, $(2) extra iverilog options
define fourstate_run
	@mkdir -p $(FOURSTATE_BUILD)/$(1)
	cd $(FOURSTATE_BUILD)/$(1) && iverilog-vpi --name=xcheck $(abspath tests/fourstate/xcheck.c) > vpi.log 2>&1 \
	  || { cat vpi.log; exit 1; }
	iverilog -g2012 $(2) -o $(FOURSTATE_BUILD)/$(1)/tb.vvp -s tb_fourstate $(FOURSTATE_SOURCES) \
	  > $(FOURSTATE_BUILD)/$(1)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(FOURSTATE_BUILD)/$(1)/compile.log | head -n 60; exit 1; }
	timeout 600 vvp -n -M$(FOURSTATE_BUILD)/$(1) -mxcheck $(FOURSTATE_BUILD)/$(1)/tb.vvp \
	  +xcheck_list=$(FOURSTATE_BUILD)/$(1)/signals.txt > $(FOURSTATE_BUILD)/$(1)/run.log 2>&1; \
	  echo "vvp exit status $$?" >> $(FOURSTATE_BUILD)/$(1)/run.log
endef

.PHONY: fourstate fourstate-planted

fourstate:
	$(call fourstate_run,clean,)
	@grep -m 40 'FOURSTATE ERROR' $(FOURSTATE_BUILD)/clean/run.log; grep '^fourstate' $(FOURSTATE_BUILD)/clean/run.log; \
	  grep -q '^vvp exit status 0$$' $(FOURSTATE_BUILD)/clean/run.log && grep -q '^fourstate passed$$' $(FOURSTATE_BUILD)/clean/run.log \
	  && ! grep -q 'FOURSTATE ERROR\|^ERROR:' $(FOURSTATE_BUILD)/clean/run.log

CHECKS += fourstate

# X forced onto one control signal after reset must be reported on that signal
fourstate-planted:
	$(call fourstate_run,planted,-DPLANT=$(FOURSTATE_PLANT))
	@grep -m 5 'FOURSTATE ERROR\|planting' $(FOURSTATE_BUILD)/planted/run.log; \
	  grep -q '^fourstate FAILED$$' $(FOURSTATE_BUILD)/planted/run.log \
	  && grep -q 'FOURSTATE ERROR [0-9]* ps: $(subst .,\.,$(subst [,\[,$(subst ],\],$(FOURSTATE_PLANT)))) bit' $(FOURSTATE_BUILD)/planted/run.log

# A register left without reset must be reported. The copy drops the reset of
# the bus control register, whose bits drive the output and loop enables.
FOURSTATE_UNRESET := $(FOURSTATE_BUILD)/unreset/rtl

fourstate-unreset:
	@rm -rf $(FOURSTATE_UNRESET) && mkdir -p $(FOURSTATE_UNRESET) && cp -r rtl/. $(FOURSTATE_UNRESET)
	$(PYTHON) tests/fourstate/drop_reset.py $(FOURSTATE_UNRESET)/bus/pnt_register_bus.sv 'control          <= CONTROL_RESET;'
	$(MAKE) --no-print-directory fourstate_unreset_run FOURSTATE_RTL=$(FOURSTATE_UNRESET)
	@grep -m 5 'FOURSTATE ERROR' $(FOURSTATE_BUILD)/unreset/run.log; \
	  grep -q '^fourstate FAILED$$' $(FOURSTATE_BUILD)/unreset/run.log \
	  && grep -q 'FOURSTATE ERROR [0-9]* ps: tb_fourstate\.dut\.core\.register_bus\.output_enable bit' $(FOURSTATE_BUILD)/unreset/run.log

.PHONY: fourstate_unreset_run fourstate-unreset
fourstate_unreset_run:
	$(call fourstate_run,unreset,)

CHECKS += fourstate-unreset

# Netlist smoke test (not in CI). The netlist that place and route reads in
# the closing run, written out as Verilog, runs at product sizes under the
# same C++ harness, with the cell models that yosys installs and the
# project's own I/O, clock, multiplier and block RAM models. The short-frame
# run synthesizes a netlist of its own and is run by hand only.

NETLIST_BUILD   := $(RELEASE_BUILD)/netlist
NETLIST_V       := $(NETLIST_BUILD)/product/pnt_top.v
NETLIST_SHORT_V := $(NETLIST_BUILD)/short/pnt_top.v
NETLIST_CASE    ?= tests/cases/netlist-smoke.txt
NETLIST_PLANT   ?= 0
NETLIST_TIMEOUT ?= 1800
NETLIST_JOBS    ?= 12
NETLIST_HARNESS := tests/top/harness.cpp tests/top/stimulus.cpp tests/top/reference.cpp tests/top/controller.cpp \
                   tests/top/decoder.cpp
NETLIST_MODELS   = $(wildcard rtl/sim/*.sv) $(if $(wildcard rtl/sim/ECLKBRIDGECS.sv),,tests/top/ECLKBRIDGECS.sv) \
                   tests/netlist/MULT18X18D.sv tests/netlist/DP16KD.sv
YOSYS_DATDIR     = $(shell yosys-config --datdir)

# The product netlist is written by the closing run's synthesis (mk/timing.mk).
$(NETLIST_SHORT_V): $(shell cat flow/rtl_files.f) flow/cell_interfaces.sv tests/netlist/synth_netlist.sh
	tests/netlist/synth_netlist.sh $@ $(TOPTB_SHORT)

# $(1) build name, $(2) netlist, $(3) sizes as NAME=value
define netlist_bench
$(NETLIST_BUILD)/$(1)/sim/tb_top: $(2) tests/netlist/tb_top.sv tests/netlist/MULT18X18D.sv tests/netlist/DP16KD.sv \
                                  $(wildcard rtl/sim/*.sv) $(NETLIST_HARNESS) $(wildcard tests/top/*.hpp) $(BUILD)/model/libpntmodel.a
	@mkdir -p $(NETLIST_BUILD)/$(1)/sim
	verilator --cc --exe --build --timing -j $$(NETLIST_JOBS) --timescale 1ps/1ps -O2 \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(NETLIST_BUILD)/$(1)/sim --top-module tb_top \
	  -I$$(YOSYS_DATDIR)/ecp5 tests/netlist/tb_top.sv $(2) $$(YOSYS_DATDIR)/ecp5/common_sim.vh $$(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh \
	  $$(YOSYS_DATDIR)/simcells.v $$(NETLIST_MODELS) rtl/sim/models.vlt $$(abspath $(NETLIST_HARNESS)) \
	  -CFLAGS "-O1 -std=c++17 -I$$(abspath model/include) -I$$(abspath tests/top) $$(addprefix -DTOP_,$(3))" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$$(abspath $(BUILD)/model/libpntmodel.a)" -o tb_top \
	  > $(NETLIST_BUILD)/$(1)/sim/verilate.log 2>&1 || { grep -m 20 '%Error' $(NETLIST_BUILD)/$(1)/sim/verilate.log; exit 1; }
endef

$(eval $(call netlist_bench,product,$(NETLIST_V),$$(TOPTB_FULL)))
$(eval $(call netlist_bench,short,$(NETLIST_SHORT_V),$$(TOPTB_SHORT)))

# $(1) build name, $(2) case, $(3) run name
define netlist_run
	timeout $(NETLIST_TIMEOUT) $(NETLIST_BUILD)/$(1)/sim/tb_top case=$(2) name=$(3) plant=$(NETLIST_PLANT) \
	  > $(NETLIST_BUILD)/$(3).log 2>&1; status=$$?; \
	  grep -v '^$(3): [0-9.]* us, phase' $(NETLIST_BUILD)/$(3).log | tail -n 30; \
	  test $$status -eq 0 && grep -q '^$(3) passed$$' $(NETLIST_BUILD)/$(3).log \
	  && grep -q '^$(3): transmit decoder aligned' $(NETLIST_BUILD)/$(3).log
endef

.PHONY: netlist-smoke netlist-smoke-short

netlist-smoke: $(NETLIST_BUILD)/product/sim/tb_top
	$(call netlist_run,product,$(NETLIST_CASE),netlist-smoke)

netlist-smoke-short: $(NETLIST_BUILD)/short/sim/tb_top
	$(call netlist_run,short,tests/cases/netlist-short.txt,netlist-smoke-short)

# Line coverage of the testbenches (not in CI). Every testbench below is
# rebuilt in its own folder with --coverage-line through the wrapper in
# tests/coverage/bin, which also binds a writer into its top module.

COVERAGE_BUILD  := $(RELEASE_BUILD)/coverage
COVERAGE_TARGET ?= 90
COVERAGE_EXCLUSIONS ?= tests/coverage/exclusions.txt
COVERAGE_RUNS   ?= top-sim $(filter unit-%,$(CHECKS)) lanes-rx lanes-tx bus-test
COVERAGE_DIRS    = UNIT_BUILD=$(COVERAGE_BUILD)/unit TOPTB_BUILD=$(COVERAGE_BUILD)/toptb \
                   LANES_BUILD=$(COVERAGE_BUILD)/lanes ACQ_BUILD=$(COVERAGE_BUILD)/acquisition \
                   BUS_BUILD=$(COVERAGE_BUILD)/bus

.PHONY: coverage coverage-report

coverage:
	rm -rf $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/failed
	@mkdir -p $(COVERAGE_BUILD)/logs
	for run in $(COVERAGE_RUNS); do \
	  mkdir -p $(COVERAGE_BUILD)/data/$$run; \
	  PATH=$(abspath tests/coverage/bin):$$PATH PNT_COVERAGE_DIR=$(abspath $(COVERAGE_BUILD)/data/$$run) \
	    $(MAKE) --no-print-directory $$run $(COVERAGE_DIRS) > $(COVERAGE_BUILD)/logs/$$run.log 2>&1 \
	    || echo $$run >> $(COVERAGE_BUILD)/failed; \
	  ls $(COVERAGE_BUILD)/data/$$run/*.dat > /dev/null 2>&1 \
	    || echo "$$run (no coverage written)" >> $(COVERAGE_BUILD)/failed; \
	  echo "$$run: $$(ls $(COVERAGE_BUILD)/data/$$run/*.dat 2> /dev/null | wc -l) coverage files"; \
	done
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/data/*/*.dat
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	if [ -d $(COVERAGE_BUILD)/data/top-sim ]; then \
	  verilator_coverage --write-info $(COVERAGE_BUILD)/top.info $(COVERAGE_BUILD)/data/top-sim/*.dat && \
	  $(PYTHON) tests/coverage/report.py $(COVERAGE_BUILD)/top.info --files flow/rtl_files.f --target $(COVERAGE_TARGET) \
	    --title "top-level testbench alone" --uncovered $(COVERAGE_BUILD)/top-uncovered.txt \
	    --compiled $(COVERAGE_BUILD)/toptb/short/*__ver.d --exclusions $(COVERAGE_EXCLUSIONS); \
	fi; true
	$(PYTHON) tests/coverage/report.py $(COVERAGE_BUILD)/merged.info --files flow/rtl_files.f \
	  --target $(COVERAGE_TARGET) --title "all testbenches" --uncovered $(COVERAGE_BUILD)/uncovered.txt \
	  --compiled $$(find $(COVERAGE_BUILD) -name '*__ver.d') --exclusions $(COVERAGE_EXCLUSIONS); \
	  status=$$?; \
	  if [ -s $(COVERAGE_BUILD)/failed ]; then echo "failed or without coverage:" $$(cat $(COVERAGE_BUILD)/failed); exit 1; fi; \
	  exit $$status

# report verdicts on small inline cases
coverage-report:
	$(PYTHON) tests/coverage/selftest.py

CHECKS += coverage-report

# Every full-size check from an empty build folder. The closing run's
# synthesis comes first, because the netlist smoke test simulates its
# netlist, and place and route of the four seeds then runs beside the
# simulations. The committed seed is packed into the flash image that the
# boot check reads. The summary alone decides the exit status, and old status
# files are removed first, so a check that did not run counts as not run.
RELEASE_SEED   ?= 3
RELEASE_CHECKS ?= netlist-smoke fourstate fourstate-unreset coverage top-sim-full top-sim-outage
RELEASE_ALL     = closure-synth timing-closure release-image $(RELEASE_CHECKS)

.PHONY: release release-closure release-checks release-image

release:
	rm -f $(foreach check,$(RELEASE_ALL),build/checks/$(check).status)
	@mkdir -p $(RELEASE_BUILD)
	$(PYTHON) tests/run_checks.py closure-synth \
	  && $(MAKE) -k -j2 --no-print-directory release-closure release-checks; \
	$(PYTHON) flow/release_summary.py --build $(BUILD) --seeds "$(TIMING_SEEDS)" --release-seed $(RELEASE_SEED) \
	  --checks "$(RELEASE_ALL)" > $(RELEASE_BUILD)/summary.md; status=$$?; \
	cat $(RELEASE_BUILD)/summary.md; exit $$status

release-closure:
	$(PYTHON) tests/run_checks.py timing-closure release-image

release-checks:
	$(PYTHON) tests/run_checks.py $(RELEASE_CHECKS)

release-image:
	flow/boot_image.sh $(RELEASE_BUILD)/image $(TRELLIS_DB) $(CLOSURE_BUILD)/seed$(RELEASE_SEED).config
