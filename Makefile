# Build and test entry points. Each area adds its targets in mk/.

BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

CHECKS :=
CHECKS_PREPARE :=

# Checks side by side, about one for every four cores because most of them
# build with four threads. The longest ones start first.
CHECK_JOBS ?= $(shell echo $$(( ($$(nproc) + 3) / 4 )))
CHECKS_FIRST := synth-pack mutation top-sim netlist-unit

.PHONY: test checks-list checks-prepare
test:
	$(PYTHON) tests/run_checks.py --jobs $(CHECK_JOBS) --prepare checks-prepare \
	  $(filter $(CHECKS),$(CHECKS_FIRST)) $(filter-out $(CHECKS_FIRST),$(CHECKS))

checks-list:
	@echo $(CHECKS)

include $(sort $(wildcard mk/*.mk))

checks-prepare: $(CHECKS_PREPARE)
