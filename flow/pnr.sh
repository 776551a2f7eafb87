#!/usr/bin/env bash
# Place and route of pnt_top on the LFE5U-85F-8 CABGA381 against the project LPF.
# Usage: flow/pnr.sh <netlist.json> <output prefix> [seed]
# PNR_PLACER and PNR_ROUTER pick the placer and router (heap and router2
# by default), PNR_THREADS the threads of the passes that use them (3), and
# PNR_FLOORPLAN names a --pre-place script. With router2, PNR_HEATMAP is the
# prefix of its congestion maps. PNR_TIMEOUT (6000 s) stops a run whose
# router does not converge, and the run then counts as failed. The placer's
# annealing refinement alone takes 22 to 33 minutes on this design.
# flow/clock_routes.py binds the dedicated routes into the global clock
# buffers before routing.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
prefix=$2
seed=${3:-1}

options=()
if [ -n "${PNR_FLOORPLAN:-}" ]; then
  options+=(--pre-place "$PNR_FLOORPLAN")
fi
if [ -n "${PNR_HEATMAP:-}" ]; then
  mkdir -p "$(dirname "$PNR_HEATMAP")"
  options+=(--router2-heatmap "$PNR_HEATMAP")
fi

timeout "${PNR_TIMEOUT:-6000}" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer "${PNR_PLACER:-heap}" \
  --router "${PNR_ROUTER:-router2}" --threads "${PNR_THREADS:-3}" "${options[@]}" \
  --json "$netlist" \
  --lpf constraints/pnt_top.lpf \
  --pre-route flow/clock_routes.py \
  --seed "$seed" \
  --report "$prefix.report.json" --detailed-timing-report \
  --placed-svg "$prefix.placed.svg" \
  --write "$prefix.routed.json" \
  --textcfg "$prefix.config" \
  --log "$prefix.log"
