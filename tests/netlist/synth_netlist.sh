#!/usr/bin/env bash
# Synthesis of pnt_top at short-frame sizes with the options of flow/synth.sh, written as a Verilog netlist for simulation.
# Usage: tests/netlist/synth_netlist.sh <netlist.v> [NAME=value ...]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
shift
mkdir -p "$(dirname "$netlist")"
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

overrides=""
for setting in "$@"; do
  overrides="$overrides -G $setting"
done

log="${netlist%.v}.log"
if ! yosys -q -l "$log" -p "
    read_slang --blackboxed-module CCU2C flow/cell_interfaces.sv -f flow/rtl_files.f -v $primitives --top pnt_top $overrides;
    hierarchy -check -top pnt_top;
    synth_ecp5 -nowidelut -top pnt_top;
    tee -o ${netlist%.v}.stat stat;
    write_verilog -noattr $netlist"; then
  grep -i "error" "$log" | head -20
  exit 1
fi
