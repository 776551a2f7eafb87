# Channel, link stimulus and the model runs

CHANNEL_BUILD := $(BUILD)/channel
CHANNEL_MODEL_LIBRARY := $(BUILD)/model/libpntmodel.a
CHANNEL_PROGRAMS := $(CHANNEL_BUILD)/run_ser $(CHANNEL_BUILD)/run_loop $(CHANNEL_BUILD)/run_gains \
                    $(CHANNEL_BUILD)/run_limits $(CHANNEL_BUILD)/run_quality

# loop gains of the runs
RUN_KA ?= 1
RUN_KB ?= 11

$(CHANNEL_BUILD)/%.o: model/tools/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -Imodel/tools -c $< -o $@

$(CHANNEL_BUILD)/run_%: $(CHANNEL_BUILD)/run_%.o $(CHANNEL_BUILD)/harness.o $(CHANNEL_MODEL_LIBRARY)
	$(MODEL_CXX) -o $@ $^

.SECONDARY: $(CHANNEL_PROGRAMS:=.o) $(CHANNEL_BUILD)/harness.o

-include $(wildcard $(CHANNEL_BUILD)/*.d)

# compiled before the checks run side by side, as the model is
CHECKS_PREPARE += $(CHANNEL_PROGRAMS:=.o) $(CHANNEL_BUILD)/harness.o

.PHONY: channel-smoke model-runs run-ser run-loop run-gains run-limits

# short runs of every program: lock held, steps settled, null direction
# bit-identical, twisted channel equal to the library's at zero twist
channel-smoke: $(CHANNEL_PROGRAMS)
	$(CHANNEL_BUILD)/run_ser vectors=30000 first=1 last=3 wiener=-400,-100 KA=$(RUN_KA) KB=$(RUN_KB) check=1
	$(CHANNEL_BUILD)/run_loop vectors=60000 mode=2 KA=$(RUN_KA) KB=$(RUN_KB) check=1
	$(CHANNEL_BUILD)/run_gains KA=$(RUN_KA) KB=$(RUN_KB) vectors=20000 check=1
	$(CHANNEL_BUILD)/run_limits sweep=check
	$(CHANNEL_BUILD)/run_quality modes=5 below=0 above=2 seeds=1 frames=2 threads=1

CHECKS += channel-smoke

# full runs, outside CI, with their figures kept beside the run records
CHANNEL_RUNS := runs

run-ser: $(CHANNEL_BUILD)/run_ser
	$< vectors=1000000 KA=$(RUN_KA) KB=$(RUN_KB) > $(CHANNEL_RUNS)/model-ser/ser.txt
	cat $(CHANNEL_RUNS)/model-ser/ser.txt
	$< vectors=1000000 KA=1 KB=7 first=4 > $(CHANNEL_RUNS)/model-ser/ser_provisional.txt
	cat $(CHANNEL_RUNS)/model-ser/ser_provisional.txt
	$< vectors=10000000 first=7 last=7 wiener=-400 snr=40.0,40.1,40.2,40.3,40.4,40.5,40.6,40.7,40.8 \
	  > $(CHANNEL_RUNS)/model-ser/ser_2048.txt
	cat $(CHANNEL_RUNS)/model-ser/ser_2048.txt

run-loop: $(CHANNEL_BUILD)/run_loop
	$< vectors=200000 mode=2 KA=$(RUN_KA) KB=$(RUN_KB) > $(CHANNEL_RUNS)/model-loop/loop_16qam.txt
	cat $(CHANNEL_RUNS)/model-loop/loop_16qam.txt
	$< vectors=200000 mode=4 KA=$(RUN_KA) KB=$(RUN_KB) > $(CHANNEL_RUNS)/model-loop/loop_256qam.txt
	cat $(CHANNEL_RUNS)/model-loop/loop_256qam.txt

run-gains: $(CHANNEL_BUILD)/run_gains
	$< vectors=300000 > $(CHANNEL_RUNS)/model-gains/gains.txt
	cat $(CHANNEL_RUNS)/model-gains/gains.txt
	$< KA=$(RUN_KA) KB=$(RUN_KB) U=32,64,128,192,256,384 vectors=300000 > $(CHANNEL_RUNS)/model-gains/delays.txt
	cat $(CHANNEL_RUNS)/model-gains/delays.txt

# Operating limits. Each file is one process, so make -j runs them side by
# side. The noise levels were picked from a one-seed scan at 5 dB steps and
# are refined in 1 dB steps up to the first level that failed there.
LIMIT_RUNS := $(CHANNEL_RUNS)/model-limits
LIMIT_LEVELS_1 := -110,-105,-100,-95,-90,-85,-80,-79,-78,-77,-76,-75
LIMIT_LEVELS_2 := -110,-105,-100,-95,-90,-85,-84,-83,-82,-81,-80
LIMIT_LEVELS_3 := -110,-105,-100,-95,-90,-89,-88,-87,-86,-85
LIMIT_LEVELS_4 := -110,-105,-100,-99,-98,-97,-96,-95
LIMIT_LEVELS_5 := -110,-105,-104,-103,-102,-101,-100
LIMIT_LEVELS_6 := -116,-115,-114,-113,-112,-111,-110,-109,-108,-107,-106,-105
LIMIT_LEVELS_7 := -112,-111,-110,-109,-108,-107,-106,-105,-104
LIMIT_NOISE := $(foreach mode,1 2 3 4 5 6 7,limit-noise-$(mode))

LIMIT_OFFSETS := 0,10e3,20e3,50e3,100e3,200e3,500e3
LIMIT_TWISTS := 0,15,30,45,60,75,90
LIMIT_ACQUIRED := limit-pullin-alternate limit-pullin-common limit-twist-both limit-twist-one limit-twist-tracking

.PHONY: $(LIMIT_NOISE) limit-noise-edge-1 $(LIMIT_ACQUIRED) limit-chains limit-twist-corner

$(LIMIT_NOISE): limit-noise-%: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=noise first=$* last=$* seeds=8 vectors=2500000 wiener=$(LIMIT_LEVELS_$*) > $(LIMIT_RUNS)/noise_mode$*.txt

limit-pullin-alternate limit-pullin-common: limit-pullin-%: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=pullin pattern=$* seeds=8 frames=24 offset=$(LIMIT_OFFSETS) > $(LIMIT_RUNS)/pullin_$*.txt

limit-twist-both limit-twist-one: limit-twist-%: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=twist antennas=$* seeds=8 frames=24 twist=$(LIMIT_TWISTS) > $(LIMIT_RUNS)/twist_$*.txt

limit-twist-tracking: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=twist antennas=both acquire=0 seeds=8 frames=24 twist=$(LIMIT_TWISTS) > $(LIMIT_RUNS)/twist_tracking.txt

# the edge of 4-QAM between -85 and -80 dB, found after its first file
limit-noise-edge-1: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=noise first=1 last=1 seeds=8 vectors=2500000 wiener=-84,-83,-82,-81 > $(LIMIT_RUNS)/noise_mode1_edge.txt

# the chains of the lost blocks at 16-QAM and 256-QAM, and a twist of 45
# degrees at 4096-QAM with the front end backed off to 0.3 of full scale
limit-chains: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=pullin first=2 last=2 seeds=8 frames=24 offset=200e3 chains=1 > $(LIMIT_RUNS)/chains_16qam.txt
	$< sweep=pullin first=4 last=4 seeds=8 frames=24 offset=10e3 chains=1 > $(LIMIT_RUNS)/chains_256qam.txt

limit-twist-corner: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=twist antennas=both acquire=0 first=6 last=6 seeds=8 frames=24 twist=45 corner=0.3 \
	  > $(LIMIT_RUNS)/twist_tracking_corner.txt

# 2048-QAM rows of the acquired sweeps, in files of their own beside the
# square modes' files
LIMIT_CROSS := limit-cross-pullin-alternate limit-cross-pullin-common limit-cross-twist-both \
               limit-cross-twist-one limit-cross-twist-tracking

.PHONY: $(LIMIT_CROSS)

limit-cross-pullin-alternate limit-cross-pullin-common: limit-cross-pullin-%: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=pullin pattern=$* first=7 last=7 seeds=8 frames=24 offset=$(LIMIT_OFFSETS) > $(LIMIT_RUNS)/pullin_$*_2048.txt

limit-cross-twist-both limit-cross-twist-one: limit-cross-twist-%: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=twist antennas=$* first=7 last=7 seeds=8 frames=24 twist=$(LIMIT_TWISTS) > $(LIMIT_RUNS)/twist_$*_2048.txt

limit-cross-twist-tracking: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(LIMIT_RUNS)
	$< sweep=twist antennas=both acquire=0 first=7 last=7 seeds=8 frames=24 twist=$(LIMIT_TWISTS) \
	  > $(LIMIT_RUNS)/twist_tracking_2048.txt

run-limits: $(LIMIT_NOISE) limit-noise-edge-1 $(LIMIT_ACQUIRED) $(LIMIT_CROSS) limit-chains limit-twist-corner

# Tracking faults: a quarter and a half turn of d, t0, t1 alone and of all
# three, injected in mid-frame at 0 Hz and 500 kHz in every mode, and the
# loop that spins through the frame at 16-QAM and 500 kHz, which needs the
# loop without pilot training
TRACK_RUNS := $(CHANNEL_RUNS)/model-tracking
TRACK_TARGETS := track-quarter track-half track-spinning track-settle track-cross

.PHONY: $(TRACK_TARGETS) run-tracking

track-quarter track-half: track-%: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(TRACK_RUNS)
	$< sweep=inject turn=$(if $(filter quarter,$*),90,180) seeds=8 frames=24 offset=0,500e3 > $(TRACK_RUNS)/inject_$*.txt

track-spinning: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(TRACK_RUNS)
	$< sweep=pullin first=2 last=2 seeds=8 frames=24 offset=500e3 training=0 chains=1 > $(TRACK_RUNS)/spinning_16qam.txt

# the pilot check's window tests in steady state, at the phase-noise limit
# of each mode
track-settle: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(TRACK_RUNS)
	$< sweep=noise first=1 last=1 seeds=8 vectors=2500000 wiener=-83 settle=1 > $(TRACK_RUNS)/settle_noise.txt
	$< sweep=noise first=2 last=2 seeds=8 vectors=2500000 wiener=-84 settle=1 >> $(TRACK_RUNS)/settle_noise.txt
	$< sweep=noise first=3 last=3 seeds=8 vectors=2500000 wiener=-90 settle=1 >> $(TRACK_RUNS)/settle_noise.txt
	$< sweep=noise first=4 last=4 seeds=8 vectors=2500000 wiener=-97 settle=1 >> $(TRACK_RUNS)/settle_noise.txt
	$< sweep=noise first=5 last=5 seeds=8 vectors=2500000 wiener=-103 settle=1 >> $(TRACK_RUNS)/settle_noise.txt
	$< sweep=noise first=6 last=6 seeds=8 vectors=2500000 wiener=-110 settle=1 >> $(TRACK_RUNS)/settle_noise.txt

# the same injected turns and the steady windows in 2048-QAM
track-cross: $(CHANNEL_BUILD)/run_limits
	@mkdir -p $(TRACK_RUNS)
	$< sweep=inject turn=90 first=7 last=7 seeds=8 frames=24 offset=0,500e3 > $(TRACK_RUNS)/inject_quarter_2048.txt
	$< sweep=inject turn=180 first=7 last=7 seeds=8 frames=24 offset=0,500e3 > $(TRACK_RUNS)/inject_half_2048.txt
	$< sweep=noise first=7 last=7 seeds=8 vectors=2500000 wiener=-110 settle=1 > $(TRACK_RUNS)/settle_noise_2048.txt

run-tracking: $(TRACK_TARGETS)

# signal-quality figures against the channel's and the effective Es/N0
QUALITY_RUNS := $(CHANNEL_RUNS)/model-quality

.PHONY: run-quality
run-quality: $(CHANNEL_BUILD)/run_quality
	@mkdir -p $(QUALITY_RUNS)
	$< threads=4 > $(QUALITY_RUNS)/quality.txt; status=$$?; cat $(QUALITY_RUNS)/quality.txt; exit $$status

model-runs: run-ser run-loop run-gains run-limits run-tracking run-quality
