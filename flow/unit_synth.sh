#!/usr/bin/env bash
# Synthesis of pnt_top with its hierarchy kept, for cell counts per unit (flow/unit_stats.py).
# Usage: flow/unit_synth.sh <output.json> [synth_ecp5 options, -nowidelut by default]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
shift
options=${*:--nowidelut}
mkdir -p "$(dirname "$netlist")"
primitives="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Without flattening, logic is not optimized across module boundaries, so the
# totals come out a few percent above those of flow/synth.sh.
log="${netlist%.json}.log"
if ! yosys -q -l "$log" -p "
    read_slang --keep-hierarchy --blackboxed-module CCU2C flow/cell_interfaces.sv -f flow/rtl_files.f -v $primitives --top pnt_top;
    hierarchy -check -top pnt_top;
    synth_ecp5 $options -noflatten -top pnt_top -json $netlist"; then
  grep -m 20 "^ERROR" "$log" || true
  exit 1
fi
