#!/usr/bin/env bash
# Synthesis of pnt_top for the LFE5U-85F from the RTL file list.
# Usage: flow/synth.sh <output.json> [extra source files]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
shift
mkdir -p "$(dirname "$netlist")"
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Wide-function muxes (PFUMX, L6MUX21) are left out, as in the out-of-context
# runs. With them router2's overuse grew on seed 1 in the register bus and the
# parameter queue, which held about 270 of the 2,045 wide muxes, and without
# them the same seed routes (runs/pnr-12).
log="${netlist%.json}.log"
if ! yosys -q -l "$log" -p "
    read_slang --blackboxed-module CCU2C flow/cell_interfaces.sv -f flow/rtl_files.f $* -v $primitives --top pnt_top;
    hierarchy -check -top pnt_top;
    synth_ecp5 -nowidelut -top pnt_top -json $netlist;
    tee -o ${netlist%.json}.stat stat"; then
  grep -i "error" "$log" | head -20
  exit 1
fi
