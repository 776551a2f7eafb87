# Rotators, equalizer, slicer and the tentative path

PATHS_RTL := rtl/core/pnt_pkg.sv rtl/core/pnt_delay.sv rtl/core/pnt_add_subtract.sv \
  rtl/core/pnt_rotator_bank.sv rtl/core/pnt_slicer.sv \
  rtl/core/pnt_multiply.sv rtl/core/pnt_equalizer.sv rtl/core/pnt_known_symbols.sv rtl/core/pnt_tentative_path.sv
PATHS_LINT := verilator --lint-only -Wall mk/paths.vlt $(PATHS_RTL)
PATHS_CELLS := flow/cell_interfaces.sv flow/ooc_paths_blackboxes.sv
PATHS_ADD_SUBTRACT := rtl/core/pnt_add_subtract.sv

CHECKS += lint-paths equiv-paths

.PHONY: lint-paths equiv-paths ooc-paths

# The synthesis branches of pnt_add_subtract and pnt_multiply are linted
# against the cell stub.
lint-paths:
	$(PATHS_LINT) --top-module pnt_tentative_path
	$(PATHS_LINT) --top-module pnt_rotator_bank
	$(PATHS_LINT) --top-module pnt_known_symbols
	$(PATHS_LINT) -DSYNTHESIS $(PATHS_CELLS) --top-module pnt_tentative_path

# The CCU2C chain of pnt_add_subtract against its behavioural branch, proved
# with the cell models of the installed yosys, at an odd and an even width and
# both select levels
equiv-paths:
	for setting in "9 0" "9 1" "20 0" "20 1"; do \
	  set -- $$setting; \
	  yosys -q -p " \
	    read_slang --blackboxed-module CCU2C $(PATHS_CELLS) $(PATHS_ADD_SUBTRACT) \
	      --top pnt_add_subtract -G WIDTH=$$1 -G SUBTRACT_LEVEL=$$2; \
	    rename pnt_add_subtract gate; \
	    read_verilog -overwrite +/lattice/cells_sim_ecp5.v; \
	    hierarchy -top gate; flatten -wb; proc; opt_clean; \
	    read_slang --no-synthesis-define $(PATHS_ADD_SUBTRACT) \
	      --top pnt_add_subtract -G WIDTH=$$1 -G SUBTRACT_LEVEL=$$2; \
	    rename pnt_add_subtract gold; \
	    miter -equiv -flatten -make_assert gold gate miter; \
	    hierarchy -top miter; \
	    sat -verify -prove-asserts miter" || exit 1; \
	  echo "pnt_add_subtract width $$1, subtract level $$2: chain equals behaviour"; \
	done

# Both paths on seeds 1 and 2, into $(BUILD)/paths/ooc/<top>/seed-<n>
ooc-paths:
	for top in pnt_tentative_path pnt_final_path; do \
	  for seed in 1 2; do \
	    OUT=$(BUILD)/paths/ooc TOP=$$top SEED=$$seed flow/ooc_paths.sh || exit 1; \
	  done; \
	done
