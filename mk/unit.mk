# Unit testbenches: each RTL unit against its model unit, bit for bit

UNIT_BUILD   ?= $(BUILD)/unit
UNIT_MODEL   := $(BUILD)/model/libpntmodel.a
UNIT_RTL_DIR ?= rtl/core
UNIT_RTL     := $(wildcard $(UNIT_RTL_DIR)/*.sv)
UNIT_COMMON  := tests/unit/common/bench.hpp
UNIT_JOBS    ?= 4

# Verilator build of one testbench: folder, top module, options and harness, RTL top file
define unit_verilate
	@mkdir -p $(UNIT_BUILD)/$(1)
	verilator --cc --exe --build -j $(UNIT_JOBS) -O3 --Mdir $(UNIT_BUILD)/$(1) --top-module $(2) \
	  -I$(UNIT_RTL_DIR) $(UNIT_RTL_DIR)/pnt_pkg.sv -y $(UNIT_RTL_DIR) $(4) $(3) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(UNIT_MODEL))" \
	  > $(UNIT_BUILD)/$(1)/verilate.log 2>&1 || { tail -n 40 $(UNIT_BUILD)/$(1)/verilate.log; exit 1; }
endef

# Rotator bank, at every width and vector count that the paths use

UNIT_ROTATOR_12X2 := $(UNIT_BUILD)/rotator_bank_12x2/Vpnt_rotator_bank
UNIT_ROTATOR_16X2 := $(UNIT_BUILD)/rotator_bank_16x2/Vpnt_rotator_bank
UNIT_ROTATOR_16X4 := $(UNIT_BUILD)/rotator_bank_16x4/Vpnt_rotator_bank

# $(1) width, $(2) vectors
define unit_rotator_bank
$(UNIT_BUILD)/rotator_bank_$(1)x$(2)/Vpnt_rotator_bank: tests/unit/rotator_bank/tb_rotator_bank.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$$(call unit_verilate,rotator_bank_$(1)x$(2),pnt_rotator_bank,-GWIDTH=$(1) -GVECTORS=$(2) \
	  -CFLAGS "-DROTATOR_WIDTH=$(1) -DROTATOR_VECTORS=$(2)" $$(abspath $$<),$(UNIT_RTL_DIR)/pnt_rotator_bank.sv)
endef

$(eval $(call unit_rotator_bank,12,2))
$(eval $(call unit_rotator_bank,16,2))
$(eval $(call unit_rotator_bank,16,4))

.PHONY: unit-rotator_bank
unit-rotator_bank: $(UNIT_ROTATOR_12X2) $(UNIT_ROTATOR_16X2) $(UNIT_ROTATOR_16X4)
	$(UNIT_ROTATOR_12X2)
	$(UNIT_ROTATOR_16X2)
	$(UNIT_ROTATOR_16X4)

CHECKS += unit-rotator_bank

# Equalizer, with and without the partial sum

UNIT_EQUALIZER_0 := $(UNIT_BUILD)/equalizer0/Vpnt_equalizer
UNIT_EQUALIZER_1 := $(UNIT_BUILD)/equalizer1/Vpnt_equalizer

$(UNIT_EQUALIZER_0): tests/unit/equalizer/tb_equalizer.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,equalizer0,pnt_equalizer,-GPARTIAL=0 -CFLAGS -DEQUALIZER_PARTIAL=0 $(abspath $<),$(UNIT_RTL_DIR)/pnt_equalizer.sv)

$(UNIT_EQUALIZER_1): tests/unit/equalizer/tb_equalizer.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,equalizer1,pnt_equalizer,-GPARTIAL=1 -CFLAGS -DEQUALIZER_PARTIAL=1 $(abspath $<),$(UNIT_RTL_DIR)/pnt_equalizer.sv)

.PHONY: unit-equalizer
unit-equalizer: $(UNIT_EQUALIZER_0) $(UNIT_EQUALIZER_1)
	$(UNIT_EQUALIZER_0)
	$(UNIT_EQUALIZER_1)

CHECKS += unit-equalizer

# Slicer

UNIT_SLICER := $(UNIT_BUILD)/slicer/Vpnt_slicer

$(UNIT_SLICER): tests/unit/slicer/tb_slicer.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,slicer,pnt_slicer,$(abspath $<),$(UNIT_RTL_DIR)/pnt_slicer.sv)

.PHONY: unit-slicer
unit-slicer: $(UNIT_SLICER)
	$(UNIT_SLICER)

CHECKS += unit-slicer

# Slicer against the rules of the datapath chapter, every region of the cross

UNIT_SLICER_CROSS := $(UNIT_BUILD)/slicer_cross/Vpnt_slicer

$(UNIT_SLICER_CROSS): tests/unit/slicer/tb_slicer_cross.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,slicer_cross,pnt_slicer,$(abspath $<),$(UNIT_RTL_DIR)/pnt_slicer.sv)

.PHONY: unit-slicer-cross
unit-slicer-cross: $(UNIT_SLICER_CROSS)
	$(UNIT_SLICER_CROSS)

CHECKS += unit-slicer-cross

# Mode table of pnt_pkg against the chapter's figures

UNIT_MODE_TABLE := $(UNIT_BUILD)/mode_table/Vpnt_mode_table_check

$(UNIT_MODE_TABLE): tests/unit/mode_table/pnt_mode_table_check.sv $(UNIT_RTL_DIR)/pnt_pkg.sv
	@mkdir -p $(UNIT_BUILD)/mode_table
	verilator --binary -j $(UNIT_JOBS) --Mdir $(UNIT_BUILD)/mode_table --top-module pnt_mode_table_check \
	  $(UNIT_RTL_DIR)/pnt_pkg.sv $< -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  > $(UNIT_BUILD)/mode_table/verilate.log 2>&1 || { tail -n 40 $(UNIT_BUILD)/mode_table/verilate.log; exit 1; }

.PHONY: unit-mode-table
unit-mode-table: $(UNIT_MODE_TABLE)
	$(UNIT_MODE_TABLE)

CHECKS += unit-mode-table

# Tentative path

UNIT_TENTATIVE := $(UNIT_BUILD)/tentative_path/Vpnt_tentative_path

$(UNIT_TENTATIVE): tests/unit/tentative_path/tb_tentative_path.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,tentative_path,pnt_tentative_path,-GTAG_WIDTH=16 $(abspath $<),$(UNIT_RTL_DIR)/pnt_tentative_path.sv)

.PHONY: unit-tentative_path
unit-tentative_path: $(UNIT_TENTATIVE)
	$(UNIT_TENTATIVE)

CHECKS += unit-tentative_path

# Normal-equation builder

UNIT_NE_BUILDER := $(UNIT_BUILD)/ne_builder/Vpnt_ne_builder

$(UNIT_NE_BUILDER): tests/unit/ne_builder/tb_ne_builder.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,ne_builder,pnt_ne_builder,-GL=32 -GMETA_WIDTH=18 $(abspath $<),$(UNIT_RTL_DIR)/pnt_ne_builder.sv)

.PHONY: unit-ne_builder
unit-ne_builder: $(UNIT_NE_BUILDER)
	$(UNIT_NE_BUILDER)

CHECKS += unit-ne_builder

# Solver

UNIT_SOLVER := $(UNIT_BUILD)/solver/Vpnt_solver

$(UNIT_SOLVER): tests/unit/solver/tb_solver.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,solver,pnt_solver,-GL=32 -GMETA_WIDTH=18 $(abspath $<),$(UNIT_RTL_DIR)/pnt_solver.sv)

.PHONY: unit-solver
unit-solver: $(UNIT_SOLVER)
	$(UNIT_SOLVER)

CHECKS += unit-solver

# Predictor, product gains and a second set

UNIT_PREDICTOR_A := $(UNIT_BUILD)/predictor_a/Vpnt_predictor
UNIT_PREDICTOR_B := $(UNIT_BUILD)/predictor_b/Vpnt_predictor

$(UNIT_PREDICTOR_A): tests/unit/predictor/tb_predictor.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,predictor_a,pnt_predictor,-GL=32 -GU=128 -GKA=0 -GKB=7 -GCENTRE_BITS=3 \
	  -CFLAGS "-DPREDICTOR_U=128 -DPREDICTOR_KA=0 -DPREDICTOR_KB=7 -DPREDICTOR_CENTRE_BITS=3" $(abspath $<),$(UNIT_RTL_DIR)/pnt_predictor.sv)

$(UNIT_PREDICTOR_B): tests/unit/predictor/tb_predictor.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,predictor_b,pnt_predictor,-GL=32 -GU=96 -GKA=1 -GKB=11 -GCENTRE_BITS=2 \
	  -CFLAGS "-DPREDICTOR_U=96 -DPREDICTOR_KA=1 -DPREDICTOR_KB=11 -DPREDICTOR_CENTRE_BITS=2" $(abspath $<),$(UNIT_RTL_DIR)/pnt_predictor.sv)

.PHONY: unit-predictor
unit-predictor: $(UNIT_PREDICTOR_A) $(UNIT_PREDICTOR_B)
	$(UNIT_PREDICTOR_A)
	$(UNIT_PREDICTOR_B)

CHECKS += unit-predictor

# Phase generator

UNIT_GENERATOR := $(UNIT_BUILD)/phase_generator/Vpnt_phase_generator

$(UNIT_GENERATOR): tests/unit/phase_generator/tb_phase_generator.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,phase_generator,pnt_phase_generator,-GN=512 -GL=32 -GU=128 \
	  -CFLAGS "-DGENERATOR_N=512 -DGENERATOR_U=128 -DGENERATOR_CENTRE_BITS=3" $(abspath $<),$(UNIT_RTL_DIR)/pnt_phase_generator.sv)

.PHONY: unit-phase_generator
unit-phase_generator: $(UNIT_GENERATOR)
	$(UNIT_GENERATOR)

CHECKS += unit-phase_generator

# Estimator and tentative path in a closed loop, product sizes and a short set

UNIT_LOOP_A := $(UNIT_BUILD)/estimator_a/Vpnt_loop_bench
UNIT_LOOP_B := $(UNIT_BUILD)/estimator_b/Vpnt_loop_bench

$(UNIT_LOOP_A): tests/unit/estimator/tb_estimator.cpp tests/unit/estimator/pnt_loop_bench.sv $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,estimator_a,pnt_loop_bench,-GN=512 -GU=128 -GKA=0 -GKB=7 \
	  -CFLAGS "-DLOOP_N=512 -DLOOP_U=128 -DLOOP_KA=0 -DLOOP_KB=7" $(abspath $<),tests/unit/estimator/pnt_loop_bench.sv)

$(UNIT_LOOP_B): tests/unit/estimator/tb_estimator.cpp tests/unit/estimator/pnt_loop_bench.sv $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,estimator_b,pnt_loop_bench,-GN=1024 -GU=96 -GKA=1 -GKB=11 \
	  -CFLAGS "-DLOOP_N=1024 -DLOOP_U=96 -DLOOP_KA=1 -DLOOP_KB=11" $(abspath $<),tests/unit/estimator/pnt_loop_bench.sv)

.PHONY: unit-estimator
unit-estimator: $(UNIT_LOOP_A) $(UNIT_LOOP_B)
	$(UNIT_LOOP_A)
	$(UNIT_LOOP_B)

CHECKS += unit-estimator

# Smoother, short frames

UNIT_SMOOTHER := $(UNIT_BUILD)/smoother/Vpnt_smoother

$(UNIT_SMOOTHER): tests/unit/smoother/tb_smoother.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,smoother,pnt_smoother,-GFRAME_LENGTH=512 -GSUBBLOCK_LENGTH=32 -GLOOKAHEAD=64 -GTAG_WIDTH=16 \
	  -GGAIN_SHIFT_PHASE=1 -GGAIN_SHIFT_FREQ=11 \
	  -CFLAGS "-DSMOOTHER_N=512 -DSMOOTHER_D=64 -DSMOOTHER_S=256 -DSMOOTHER_KA=1 -DSMOOTHER_KB=11" $(abspath $<),$(UNIT_RTL_DIR)/pnt_smoother.sv)

# the second run restarts only where an old chain top is on its way
.PHONY: unit-smoother
unit-smoother: $(UNIT_SMOOTHER)
	$(UNIT_SMOOTHER)
	$(UNIT_SMOOTHER) seed=2 stale=1 symbols=81920

CHECKS += unit-smoother

# Block buffer, short frames over three banks

UNIT_BUFFER := $(UNIT_BUILD)/block_buffer/Vpnt_block_buffer

$(UNIT_BUFFER): tests/unit/block_buffer/tb_block_buffer.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,block_buffer,pnt_block_buffer,-GFRAME_LENGTH=512 -GSUBBLOCK_LENGTH=32 -GLOOKAHEAD=64 \
	  -GSMOOTH_ALLOWANCE=128 -GBANK_DEPTH=256 -CFLAGS "-DBUFFER_N=512 -DBUFFER_D=64 -DBUFFER_S=128" \
	  $(abspath $<),$(UNIT_RTL_DIR)/pnt_block_buffer.sv)

.PHONY: unit-block_buffer
unit-block_buffer: $(UNIT_BUFFER)
	$(UNIT_BUFFER)

CHECKS += unit-block_buffer

# Final path, short frames

UNIT_FINAL := $(UNIT_BUILD)/final_path/Vpnt_final_path

$(UNIT_FINAL): tests/unit/final_path/tb_final_path.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,final_path,pnt_final_path,-GFRAME_LENGTH=512 -GSUBBLOCK_LENGTH=32 \
	  -CFLAGS -DFINAL_N=512 $(abspath $<),$(UNIT_RTL_DIR)/pnt_final_path.sv)

.PHONY: unit-final_path
unit-final_path: $(UNIT_FINAL)
	$(UNIT_FINAL)

CHECKS += unit-final_path

# Known symbols, product and short frames

UNIT_KNOWN_PRODUCT := $(UNIT_BUILD)/known_symbols_4096/Vpnt_known_symbols
UNIT_KNOWN_SHORT   := $(UNIT_BUILD)/known_symbols_512/Vpnt_known_symbols

$(UNIT_KNOWN_PRODUCT): tests/unit/known_symbols/tb_known_symbols.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,known_symbols_4096,pnt_known_symbols,-GFRAME=4096 -GSUBBLOCK=32 -CFLAGS -DKNOWN_N=4096 \
	  $(abspath $<),$(UNIT_RTL_DIR)/pnt_known_symbols.sv)

$(UNIT_KNOWN_SHORT): tests/unit/known_symbols/tb_known_symbols.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,known_symbols_512,pnt_known_symbols,-GFRAME=512 -GSUBBLOCK=32 -CFLAGS -DKNOWN_N=512 \
	  $(abspath $<),$(UNIT_RTL_DIR)/pnt_known_symbols.sv)

.PHONY: unit-known_symbols
unit-known_symbols: $(UNIT_KNOWN_PRODUCT) $(UNIT_KNOWN_SHORT)
	$(UNIT_KNOWN_PRODUCT)
	$(UNIT_KNOWN_SHORT)

CHECKS += unit-known_symbols

# Each testbench run again with one expected bit flipped must fail (not in CI)

UNIT_PROGRAMS := $(UNIT_ROTATOR_12X2) $(UNIT_ROTATOR_16X2) $(UNIT_ROTATOR_16X4) $(UNIT_EQUALIZER_0) $(UNIT_EQUALIZER_1) $(UNIT_SLICER) $(UNIT_SLICER_CROSS) \
  $(UNIT_TENTATIVE) $(UNIT_NE_BUILDER) $(UNIT_SOLVER) $(UNIT_PREDICTOR_A) $(UNIT_PREDICTOR_B) $(UNIT_GENERATOR) \
  $(UNIT_LOOP_A) $(UNIT_LOOP_B) $(UNIT_SMOOTHER) $(UNIT_BUFFER) $(UNIT_FINAL) $(UNIT_KNOWN_PRODUCT) $(UNIT_KNOWN_SHORT)

.PHONY: unit-planted
unit-planted: $(UNIT_PROGRAMS)
	for program in $(UNIT_PROGRAMS); do \
	  if $$program plant=100 > $(UNIT_BUILD)/planted.log 2>&1; then \
	    echo "$$program passed with a planted mismatch"; exit 1; \
	  fi; \
	  grep -q '^MISMATCH cycle' $(UNIT_BUILD)/planted.log || { echo "$$program failed without reporting"; exit 1; }; \
	  echo "$$program: planted mismatch reported"; \
	done

# Pilot agreement check, short frames in three modes and product frames

UNIT_PILOT_SHORT   := $(UNIT_BUILD)/pilot_check_1024/Vpnt_pilot_check
UNIT_PILOT_PRODUCT := $(UNIT_BUILD)/pilot_check_4096/Vpnt_pilot_check

$(UNIT_PILOT_SHORT): tests/unit/pilot_check/tb_pilot_check.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,pilot_check_1024,pnt_pilot_check,-GN=1024 -CFLAGS -DCHECK_N=1024 --assert \
	  $(abspath $<),$(UNIT_RTL_DIR)/pnt_pilot_check.sv)

$(UNIT_PILOT_PRODUCT): tests/unit/pilot_check/tb_pilot_check.cpp $(UNIT_COMMON) $(UNIT_RTL) $(UNIT_MODEL)
	$(call unit_verilate,pilot_check_4096,pnt_pilot_check,-GN=4096 -CFLAGS -DCHECK_N=4096 --assert \
	  $(abspath $<),$(UNIT_RTL_DIR)/pnt_pilot_check.sv)

.PHONY: unit-pilot_check
unit-pilot_check: $(UNIT_PILOT_SHORT) $(UNIT_PILOT_PRODUCT)
	$(UNIT_PILOT_SHORT) mode=1 seed=1 frames=60
	$(UNIT_PILOT_SHORT) mode=4 seed=2 frames=60
	$(UNIT_PILOT_SHORT) mode=6 seed=3 frames=60
	$(UNIT_PILOT_PRODUCT) mode=2 seed=4 frames=24

CHECKS += unit-pilot_check
