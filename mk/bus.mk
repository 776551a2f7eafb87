# Register bus, parameter-set queue and link supervision

BUS_BUILD   := $(BUILD)/bus
BUS_RTL     := rtl/core/pnt_pkg.sv rtl/io/pnt_reset_sync.sv rtl/io/pnt_sync_bit.sv \
               rtl/bus/pnt_spi_slave.sv rtl/bus/pnt_handshake.sv rtl/bus/pnt_parameter_queue.sv \
               rtl/bus/pnt_report_store.sv rtl/bus/pnt_register_bus.sv
BUS_WAIVERS := $(BUS_BUILD)/waivers.vlt
BUS_BENCH   := $(BUS_BUILD)/bench/Vpnt_bus_bench
BUS_MODEL   := $(BUILD)/model/libpntmodel.a

CHECKS += lint-bus bus-test bus-restart bus-handshake

.PHONY: lint-bus bus-test bus-restart bus-handshake bus-handshake-planted bus-long formal-queue formal-queue-full synth-bus ooc-bus

# package constants serve other units
$(BUS_WAIVERS):
	@mkdir -p $(dir $@)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*/pnt_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/pnt_pkg.sv" -match "*'"'"'rounded'"'"'*"' > $@

lint-bus: $(BUS_WAIVERS)
	for unit in pnt_spi_slave pnt_handshake pnt_parameter_queue pnt_report_store pnt_register_bus; do \
	  verilator --lint-only -Wall $(BUS_WAIVERS) $(BUS_RTL) --top-module $$unit || exit 1; \
	done

$(BUS_BENCH): tests/bus/tb_register_bus.cpp tests/bus/pnt_bus_bench.sv tests/unit/common/bench.hpp $(BUS_RTL) $(BUS_MODEL)
	@mkdir -p $(BUS_BUILD)/bench
	verilator --cc --exe --build -j 4 --Mdir $(BUS_BUILD)/bench --top-module pnt_bus_bench \
	  $(BUS_RTL) tests/bus/pnt_bus_bench.sv $(abspath $<) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(BUS_MODEL))" \
	  > $(BUS_BUILD)/bench/verilate.log 2>&1 || { tail -n 40 $(BUS_BUILD)/bench/verilate.log; exit 1; }

# two seeds and two SPI clocks in CI, a longer random run outside it
bus-test: $(BUS_BENCH)
	$(BUS_BENCH) seed=1 sclk_ns=100 commits=60
	$(BUS_BENCH) seed=2 sclk_ns=160 commits=40

# a stopped loop recommitted after a refused later block, and a start set replaced
bus-restart: $(BUS_BENCH)
	$(BUS_BENCH) seed=1 sclk_ns=100 restart=1
	$(BUS_BENCH) seed=2 sclk_ns=160 restart=1

bus-long: $(BUS_BENCH)
	for seed in 11 12 13 14 15 16 17 18; do $(BUS_BENCH) seed=$$seed commits=600 || exit 1; done

# The handshake alone in event-driven Verilator, with each side's reset placed
# inside the other clock's period
HANDSHAKE_SYNCHRONIZERS := rtl/io/pnt_sync_bit.sv rtl/io/pnt_reset_sync.sv
HANDSHAKE_VERILATOR     = verilator --binary --timing -O2 --timescale 1ps/1ps \
                          -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 -j 4

# $(1) folder, $(2) handshake source
define handshake_run
	rm -rf $(BUS_BUILD)/$(1) && mkdir -p $(BUS_BUILD)/$(1)
	$(HANDSHAKE_VERILATOR) --Mdir $(BUS_BUILD)/$(1)/obj --top-module tb_handshake -o tb_handshake \
	  $(HANDSHAKE_SYNCHRONIZERS) $(2) tests/bus/tb_handshake.sv > $(BUS_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BUS_BUILD)/$(1)/build.log; exit 1; }
	timeout 300 $(BUS_BUILD)/$(1)/obj/tb_handshake > $(BUS_BUILD)/$(1)/run.log 2>&1; \
	  echo "exit status $$?" >> $(BUS_BUILD)/$(1)/run.log
	@grep -v '^-' $(BUS_BUILD)/$(1)/run.log | tail -60
endef

bus-handshake:
	$(call handshake_run,handshake,rtl/bus/pnt_handshake.sv)
	@grep -q '^exit status 0$$' $(BUS_BUILD)/handshake/run.log && grep -q '^PASS tb_handshake' $(BUS_BUILD)/handshake/run.log

# A copy that ends a transfer in every cycle of in_reset, open or not, must
# fail the done count (not in CI)
HANDSHAKE_PLANTED := $(BUS_BUILD)/planted_handshake.sv

bus-handshake-planted:
	@mkdir -p $(BUS_BUILD)
	sed 's/finish_in_reset     = active && in_reset;/finish_in_reset     = in_reset;/' \
	  rtl/bus/pnt_handshake.sv > $(HANDSHAKE_PLANTED)
	@! cmp -s rtl/bus/pnt_handshake.sv $(HANDSHAKE_PLANTED) || { echo "bus-handshake-planted: the line to change was not found"; exit 1; }
	$(call handshake_run,handshake-planted,$(HANDSHAKE_PLANTED))
	@! grep -q '^exit status 0$$' $(BUS_BUILD)/handshake-planted/run.log \
	  && grep -q 'FAIL every transfer ends with exactly one done' $(BUS_BUILD)/handshake-planted/run.log

# The queue is proved equal to its version before the registered retire and
# next-block flags, which is taken from history and renamed, so no copy of it
# stays in the tree. QUEUE_UNDER_TEST puts another queue in place of the
# present one.
QUEUE_BEFORE_FLAGS := 0236fc7
QUEUE_UNDER_TEST   ?= rtl/bus/pnt_parameter_queue.sv
QUEUE_FORMAL       := $(BUS_BUILD)/formal
QUEUE_PREVIOUS     := $(QUEUE_FORMAL)/pnt_parameter_queue_previous.sv

define queue_proof
	@mkdir -p $(QUEUE_FORMAL)
	@command -v git > /dev/null || { echo "formal-queue: git not found, so the proof cannot run"; exit 1; }
	@git rev-parse --verify --quiet $(QUEUE_BEFORE_FLAGS)^{commit} > /dev/null || \
	  { echo "formal-queue: commit $(QUEUE_BEFORE_FLAGS) is not in this clone, so the proof cannot run"; exit 1; }
	git show $(QUEUE_BEFORE_FLAGS):rtl/bus/pnt_parameter_queue.sv > $(QUEUE_FORMAL)/before_flags.sv
	sed 's/^module pnt_parameter_queue /module pnt_parameter_queue_previous /' $(QUEUE_FORMAL)/before_flags.sv > $(QUEUE_PREVIOUS)
	@grep -q '^module pnt_parameter_queue_previous ' $(QUEUE_PREVIOUS) || \
	  { echo "formal-queue: no module pnt_parameter_queue in $(QUEUE_BEFORE_FLAGS)"; exit 1; }
	QUEUE_PRESENT_RTL=$(abspath $(QUEUE_UNDER_TEST)) QUEUE_PREVIOUS_RTL=$(abspath $(QUEUE_PREVIOUS)) \
	  sby -f --prefix $(QUEUE_FORMAL)/queue tests/formal/queue.sby $(1)
endef

# End bits of the data, or every bit (both outside CI). The refusal of a set
# for a later block while the loop is stopped and the replacement of the
# start block's set, where the earlier version differs, are proved with the
# end bits.
formal-queue:
	$(call queue_proof,end_bits refusal)

formal-queue-full:
	$(call queue_proof,full_data)

# Out-of-context timing at 84 MHz on every clock (not in CI); the aim is about 112 MHz
BUS_SEED ?= 1

synth-bus:
	@mkdir -p $(BUS_BUILD)/ooc
	yosys -q -l $(BUS_BUILD)/ooc/yosys.log -p "read_slang $(BUS_RTL) --top pnt_register_bus; \
	  synth_ecp5 -nowidelut -abc9 -top pnt_register_bus; tee -o $(BUS_BUILD)/ooc/utilization.txt stat; \
	  write_json $(BUS_BUILD)/ooc/bus.json"

ooc-bus: synth-bus
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 112 --seed $(BUS_SEED) --json $(BUS_BUILD)/ooc/bus.json \
	  --report $(BUS_BUILD)/ooc/report.json --log $(BUS_BUILD)/ooc/nextpnr.log
	grep -E "Max frequency for clock" $(BUS_BUILD)/ooc/nextpnr.log | tail -n 3
