# Link aligner, frame sync and acquisition: lint, unit testbench, timing

ACQ_BUILD   := $(BUILD)/acquisition
ACQ_RTL     := rtl/core/pnt_pkg.sv rtl/core/pnt_ram_sdp.sv rtl/core/pnt_link_aligner.sv \
               rtl/core/pnt_acq_coarse.sv rtl/core/pnt_acq_correlator.sv rtl/core/pnt_acq_cordic.sv \
               rtl/core/pnt_multiply.sv rtl/core/pnt_frame_sync.sv rtl/core/pnt_acquisition.sv
ACQ_WAIVERS := $(ACQ_BUILD)/waivers.vlt
ACQ_BENCH   := $(ACQ_BUILD)/bench/Vpnt_acquisition
ACQ_MODEL   := $(BUILD)/model/libpntmodel.a
ACQ_CORDIC  := $(ACQ_BUILD)/cordic/Vpnt_acq_cordic
ACQ_CORRELATOR := $(ACQ_BUILD)/correlator/Vpnt_acq_correlator

# package constants serve other units, and the multiplier names its latency
$(ACQ_WAIVERS):
	@mkdir -p $(dir $@)
	printf '%s\n' '`verilator_config' \
	  'lint_off -rule UNUSEDPARAM -file "*/pnt_pkg.sv"' \
	  'lint_off -rule UNUSEDSIGNAL -file "*/pnt_pkg.sv" -match "*'"'"'rounded'"'"'*"' \
	  'lint_off -rule UNUSEDPARAM -file "*/pnt_multiply.sv" -match "*'"'"'LATENCY'"'"'*"' > $@

.PHONY: lint-acquisition unit-acquisition ooc-acquisition acquisition-long
lint-acquisition: $(ACQ_WAIVERS)
	verilator --lint-only -Wall $(ACQ_WAIVERS) $(ACQ_RTL) --top-module pnt_acquisition
	yosys -q -p "read_slang --blackboxed-module MULT18X18D flow/ooc_paths_blackboxes.sv $(ACQ_RTL); hierarchy -check -top pnt_acquisition"

$(ACQ_BENCH): tests/unit/acquisition/tb_acquisition.cpp tests/unit/common/bench.hpp $(ACQ_RTL) $(ACQ_MODEL)
	@mkdir -p $(ACQ_BUILD)/bench
	verilator --cc --exe --build --assert -j 4 --Mdir $(ACQ_BUILD)/bench --top-module pnt_acquisition \
	  $(ACQ_RTL) $(abspath $<) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(ACQ_MODEL))" \
	  > $(ACQ_BUILD)/bench/verilate.log 2>&1 || { tail -n 40 $(ACQ_BUILD)/bench/verilate.log; exit 1; }

# the same unit with a fine span of two candidates either side, so that
# starts on the edge of the span come up often enough to compare
ACQ_BENCH_SPAN := $(ACQ_BUILD)/bench_span/Vpnt_acquisition

$(ACQ_BENCH_SPAN): tests/unit/acquisition/tb_acquisition.cpp tests/unit/common/bench.hpp $(ACQ_RTL) $(ACQ_MODEL)
	@mkdir -p $(ACQ_BUILD)/bench_span
	verilator --cc --exe --build --assert -j 4 --Mdir $(ACQ_BUILD)/bench_span --top-module pnt_acquisition \
	  -GFINE_SPAN=2 $(ACQ_RTL) $(abspath $<) \
	  -CFLAGS "-O1 -std=c++17 -DCHECK_FINE_SPAN=2 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(ACQ_MODEL))" \
	  > $(ACQ_BUILD)/bench_span/verilate.log 2>&1 || { tail -n 40 $(ACQ_BUILD)/bench_span/verilate.log; exit 1; }

$(ACQ_CORDIC): tests/unit/acquisition/tb_acq_cordic.cpp tests/unit/common/bench.hpp rtl/core/pnt_acq_cordic.sv $(ACQ_MODEL)
	@mkdir -p $(ACQ_BUILD)/cordic
	verilator --cc --exe --build -j 4 --Mdir $(ACQ_BUILD)/cordic --top-module pnt_acq_cordic \
	  rtl/core/pnt_acq_cordic.sv $(abspath $<) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(ACQ_MODEL))" \
	  > $(ACQ_BUILD)/cordic/verilate.log 2>&1 || { tail -n 40 $(ACQ_BUILD)/cordic/verilate.log; exit 1; }

$(ACQ_CORRELATOR): tests/unit/acquisition/tb_acq_correlator.cpp tests/unit/common/bench.hpp rtl/core/pnt_acq_correlator.sv $(ACQ_MODEL)
	@mkdir -p $(ACQ_BUILD)/correlator
	verilator --cc --exe --build -j 4 --Mdir $(ACQ_BUILD)/correlator --top-module pnt_acq_correlator \
	  rtl/core/pnt_acq_correlator.sv $(abspath $<) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -LDFLAGS "$(abspath $(ACQ_MODEL))" \
	  > $(ACQ_BUILD)/correlator/verilate.log 2>&1 || { tail -n 40 $(ACQ_BUILD)/correlator/verilate.log; exit 1; }

# the CORDIC and the correlator bank alone, then the unit: steady lock, a
# link outage with a new pairing, a slip that one reload clears, a slip that
# needs a new frame sync, a frame whose pilots disagree with the loop, a skew
# beyond the delay lines, low SNR with pair time-outs, and starts on the edge
# of a narrow fine span
unit-acquisition: $(ACQ_BENCH) $(ACQ_BENCH_SPAN) $(ACQ_CORDIC) $(ACQ_CORRELATOR)
	$(ACQ_CORDIC) vectors=200000
	$(ACQ_CORRELATOR)
	$(ACQ_BENCH) seed=1 skew=5 frames=8 expect_faults=0 expect_resyncs=0
	$(ACQ_BENCH) seed=2 skew=-7 frames=12 outage_frame=5 snr=9 expect_faults=0
	$(ACQ_BENCH) seed=3 skew=0 frames=9 slip_frame=4 expect_faults=1 expect_resyncs=0
	$(ACQ_BENCH) seed=4 skew=8 frames=14 slip_frame=3 sticky=1 expect_faults=4 expect_resyncs=1
	$(ACQ_BENCH) seed=6 skew=-2 frames=9 disagree_frame=5 expect_faults=1 expect_resyncs=0
	$(ACQ_BENCH) seed=5 skew=20 frames=4
	$(ACQ_BENCH) seed=12 skew=-4 frames=10 snr=5 outage_frame=5 outage_cycles=1664 slip_frame=5
	$(ACQ_BENCH_SPAN) seed=3 skew=-4 frames=6 snr=6 expect_edges=3

CHECKS += lint-acquisition unit-acquisition

# Out-of-context timing at 84 MHz; the aim is about 112 MHz
ACQ_OOC := $(ACQ_BUILD)/ooc
ACQ_SEED ?= 1

ooc-acquisition:
	@mkdir -p $(ACQ_OOC)
	yosys -q -l $(ACQ_OOC)/yosys.log -p "read_slang --blackboxed-module MULT18X18D flow/ooc_paths_blackboxes.sv $(ACQ_RTL); hierarchy -top pnt_acquisition; \
	  synth_ecp5 -nowidelut -abc9 -top pnt_acquisition; tee -o $(ACQ_OOC)/utilization.txt stat; \
	  write_json $(ACQ_OOC)/acquisition.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --freq 84 --seed $(ACQ_SEED) --json $(ACQ_OOC)/acquisition.json \
	  --report $(ACQ_OOC)/report.json --log $(ACQ_OOC)/nextpnr.log
	grep -E "Max frequency for clock" $(ACQ_OOC)/nextpnr.log | tail -n 1

# Outside CI: frame sync from every start offset of a frame, and the unit
# testbench over 31 random scenarios at 3 to 8 dB with outages and slips
acquisition-long: $(ACQ_BENCH) $(BUILD)/model/model_tests
	PNT_LONG=1 $(BUILD)/model/model_tests frame_sync
	for seed in $$(seq 10 40); do \
	  $(ACQ_BENCH) seed=$$seed skew=$$((seed % 17 - 8)) frames=10 snr=$$((3 + seed % 6)) \
	    outage_frame=$$((seed % 7)) outage_cycles=$$((500 + seed * 97)) slip_frame=$$((seed % 5 + 3)) \
	    sticky=$$((seed % 2)) || exit 1; \
	done
