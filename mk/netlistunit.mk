# Unit testbenches on synthesized netlists. Each unit is synthesized alone with
# the flow of the netlist smoke test, put back behind its own ports and run
# under its unchanged unit testbench with the cell models.

NETUNIT_BUILD ?= $(BUILD)/netlistdbg
NETUNIT_RTL   ?= rtl/core
NETUNIT_JOBS  ?= 4
NETUNIT_ARGS  ?=
NETUNIT_CELLS  = $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh \
                 tests/netlist/MULT18X18D.sv tests/netlist/DP16KD.sv
NETUNIT_DEPEND = $(wildcard $(NETUNIT_RTL)/*.sv) flow/cell_interfaces.sv tests/netlist/synth_unit.sh \
                 tests/netlist/unit_wrapper.py tests/netlist/MULT18X18D.sv tests/netlist/DP16KD.sv \
                 tests/unit/common/bench.hpp $(BUILD)/model/libpntmodel.a

# $(1) folder, $(2) module, $(3) parameters, $(4) testbench options and source
define netunit_build
	@mkdir -p $(NETUNIT_BUILD)/$(1)
	RTL_DIR=$(NETUNIT_RTL) tests/netlist/synth_unit.sh $(NETUNIT_BUILD)/$(1)/netlist.v $(2) $(3)
	$(PYTHON) tests/netlist/unit_wrapper.py $(NETUNIT_BUILD)/$(1)/netlist.v $(2)_netlist $(NETUNIT_RTL)/$(2).sv $(2) $(3) \
	  > $(NETUNIT_BUILD)/$(1)/wrapper.sv || { rm -f $(NETUNIT_BUILD)/$(1)/wrapper.sv; exit 1; }
	verilator --cc --exe --build -j $(NETUNIT_JOBS) -O2 --timescale 1ps/1ps --Mdir $(NETUNIT_BUILD)/$(1)/sim \
	  --top-module $(2) -Wno-fatal -Wno-lint -Wno-style -I$(YOSYS_DATDIR)/ecp5 \
	  $(NETUNIT_BUILD)/$(1)/wrapper.sv $(NETUNIT_BUILD)/$(1)/netlist.v $(NETUNIT_CELLS) $(4) \
	  -CFLAGS "-O1 -std=c++17 -I$(abspath tests/unit/common) -I$(abspath model/include)" \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  -LDFLAGS "$(abspath $(BUILD)/model/libpntmodel.a)" \
	  > $(NETUNIT_BUILD)/$(1)/verilate.log 2>&1 || { grep -m 20 '%Error' $(NETUNIT_BUILD)/$(1)/verilate.log; exit 1; }
endef

# One unit: its program, build rule and target netlist-unit-<folder>.
# $(1) folder, $(2) module, $(3) parameters, $(4) testbench source, $(5) testbench options
NETUNIT_PROGRAMS :=

define netunit
NETUNIT_PROGRAMS += $(NETUNIT_BUILD)/$(1)/sim/V$(2)

$(NETUNIT_BUILD)/$(1)/sim/V$(2): $(4) $$(NETUNIT_DEPEND)
	$$(call netunit_build,$(1),$(2),$(3),$(5) $$(abspath $(4)))

.PHONY: netlist-unit-$(1)
netlist-unit-$(1): $(NETUNIT_BUILD)/$(1)/sim/V$(2)
	$(NETUNIT_BUILD)/$(1)/sim/V$(2) $$(NETUNIT_ARGS)
endef

$(eval $(call netunit,equalizer0,pnt_equalizer,PARTIAL=0,tests/unit/equalizer/tb_equalizer.cpp,-CFLAGS -DEQUALIZER_PARTIAL=0))
$(eval $(call netunit,equalizer1,pnt_equalizer,PARTIAL=1,tests/unit/equalizer/tb_equalizer.cpp,-CFLAGS -DEQUALIZER_PARTIAL=1))
$(eval $(call netunit,rotator_bank_12x2,pnt_rotator_bank,WIDTH=12 VECTORS=2,tests/unit/rotator_bank/tb_rotator_bank.cpp,\
  -CFLAGS "-DROTATOR_WIDTH=12 -DROTATOR_VECTORS=2"))
$(eval $(call netunit,rotator_bank_16x2,pnt_rotator_bank,WIDTH=16 VECTORS=2,tests/unit/rotator_bank/tb_rotator_bank.cpp,\
  -CFLAGS "-DROTATOR_WIDTH=16 -DROTATOR_VECTORS=2"))
$(eval $(call netunit,rotator_bank_16x4,pnt_rotator_bank,WIDTH=16 VECTORS=4,tests/unit/rotator_bank/tb_rotator_bank.cpp,\
  -CFLAGS "-DROTATOR_WIDTH=16 -DROTATOR_VECTORS=4"))
$(eval $(call netunit,slicer,pnt_slicer,,tests/unit/slicer/tb_slicer.cpp,))
$(eval $(call netunit,tentative_path,pnt_tentative_path,TAG_WIDTH=16,tests/unit/tentative_path/tb_tentative_path.cpp,))
$(eval $(call netunit,ne_builder,pnt_ne_builder,L=32 META_WIDTH=18,tests/unit/ne_builder/tb_ne_builder.cpp,))
$(eval $(call netunit,solver,pnt_solver,L=32 META_WIDTH=18,tests/unit/solver/tb_solver.cpp,))
$(eval $(call netunit,predictor_a,pnt_predictor,L=32 U=128 KA=1 KB=7 CENTRE_BITS=3,tests/unit/predictor/tb_predictor.cpp,\
  -CFLAGS "-DPREDICTOR_U=128 -DPREDICTOR_KA=1 -DPREDICTOR_KB=7 -DPREDICTOR_CENTRE_BITS=3"))
$(eval $(call netunit,phase_generator,pnt_phase_generator,N=512 L=32 U=128,tests/unit/phase_generator/tb_phase_generator.cpp,\
  -CFLAGS "-DGENERATOR_N=512 -DGENERATOR_U=128 -DGENERATOR_CENTRE_BITS=3"))
$(eval $(call netunit,known_symbols,pnt_known_symbols,FRAME=512 SUBBLOCK=32,tests/unit/known_symbols/tb_known_symbols.cpp,\
  -CFLAGS -DKNOWN_N=512))
$(eval $(call netunit,smoother,pnt_smoother,FRAME_LENGTH=512 SUBBLOCK_LENGTH=32 LOOKAHEAD=64 TAG_WIDTH=16 \
  GAIN_SHIFT_PHASE=1 GAIN_SHIFT_FREQ=11,tests/unit/smoother/tb_smoother.cpp,\
  -CFLAGS "-DSMOOTHER_N=512 -DSMOOTHER_D=64 -DSMOOTHER_S=256 -DSMOOTHER_KA=1 -DSMOOTHER_KB=11"))
$(eval $(call netunit,block_buffer,pnt_block_buffer,FRAME_LENGTH=512 SUBBLOCK_LENGTH=32 LOOKAHEAD=64 \
  SMOOTH_ALLOWANCE=128 BANK_DEPTH=256,tests/unit/block_buffer/tb_block_buffer.cpp,\
  -CFLAGS "-DBUFFER_N=512 -DBUFFER_D=64 -DBUFFER_S=128"))
$(eval $(call netunit,final_path,pnt_final_path,FRAME_LENGTH=512 SUBBLOCK_LENGTH=32,tests/unit/final_path/tb_final_path.cpp,\
  -CFLAGS -DFINAL_N=512))

# The equalizer with its partial sum and the 16-bit rotator bank of two
# vectors run in CI. They hold the multipliers, the rounding and the carry
# chains of both paths. Every unit runs by hand with netlist-units.
NETUNIT_CI := $(NETUNIT_BUILD)/equalizer1/sim/Vpnt_equalizer $(NETUNIT_BUILD)/rotator_bank_16x2/sim/Vpnt_rotator_bank

.PHONY: netlist-unit netlist-units

netlist-unit: $(NETUNIT_CI)
	for program in $(NETUNIT_CI); do $$program $(NETUNIT_ARGS) || exit 1; done

netlist-units: $(NETUNIT_PROGRAMS)
	status=0; for program in $(NETUNIT_PROGRAMS); do \
	  $$program $(NETUNIT_ARGS) > $$program.log 2>&1 || status=1; tail -n 1 $$program.log; \
	done; exit $$status

CHECKS += netlist-unit
