#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of the tentative or the final path
set -euo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-pnt_tentative_path}
seed=${SEED:-1}
out=${OUT:-build/paths/ooc}/$top/seed-$seed
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

sources="rtl/core/pnt_pkg.sv rtl/core/pnt_delay.sv rtl/core/pnt_add_subtract.sv
  rtl/core/pnt_rotator_bank.sv rtl/core/pnt_slicer.sv rtl/core/pnt_multiply.sv rtl/core/pnt_equalizer.sv
  rtl/core/pnt_known_symbols.sv rtl/core/pnt_quality.sv rtl/core/pnt_tentative_path.sv rtl/core/pnt_final_path.sv"

yosys -q -l "$out/synth.log" -p "
  read_slang --blackboxed-module CCU2C --blackboxed-module MULT18X18D flow/cell_interfaces.sv flow/ooc_paths_blackboxes.sv $(echo $sources) --top $top
  synth_ecp5 -nowidelut -top $top -json $out/path.json
  tee -q -o $out/synth_stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --json "$out/path.json" --freq 84 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report -l "$out/pnr.log" -q

grep "Max frequency for clock" "$out/pnr.log" | tail -n 1
python3 flow/ooc_paths_summary.py "$out/path.json" "$out/report.json" | tee "$out/summary.txt"
