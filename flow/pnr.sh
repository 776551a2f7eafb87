#!/usr/bin/env bash
# Place and route of pnt_top on the LFE5U-85F-8 CABGA381 against the project LPF.
# Usage: flow/pnr.sh <netlist.json> <output prefix> [seed]
# PNR_PLACER and PNR_ROUTER pick the placer and router (heap and router2
# by default), PNR_THREADS the threads of the passes that use them (3), and
# PNR_FLOORPLAN names a --pre-place script. With router2, PNR_HEATMAP is the
# prefix of its congestion maps. The placer's annealing refinement alone
# takes 22 to 33 minutes on this design.
# flow/clock_routes.py binds the dedicated routes into the global clock
# buffers before routing.
# flow/router_watch.py follows router2's log and stops a diverging run. It
# writes <prefix>.diverged and the script exits with status 3. PNR_TIMEOUT
# (6000 s) remains as the last resort, and a run that reaches it leaves
# <prefix>.timeout and exits with status 124. NEXTPNR replaces the
# nextpnr-ecp5 command, for the stand-in of the timing-script tests.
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

limit=${PNR_TIMEOUT:-6000}
router=${PNR_ROUTER:-router2}
rm -f "$prefix.log" "$prefix.diverged" "$prefix.timeout" "$prefix.watch-failed"

timeout "$limit" "${NEXTPNR:-nextpnr-ecp5}" --85k --package CABGA381 --speed 8 --placer "${PNR_PLACER:-heap}" \
  --router "$router" --threads "${PNR_THREADS:-3}" "${options[@]}" \
  --json "$netlist" \
  --lpf constraints/pnt_top.lpf \
  --pre-route flow/clock_routes.py \
  --seed "$seed" \
  --report "$prefix.report.json" --detailed-timing-report \
  --placed-svg "$prefix.placed.svg" \
  --write "$prefix.routed.json" \
  --textcfg "$prefix.config" \
  --log "$prefix.log" &
pnr=$!
trap 'kill -TERM "$pnr" 2> /dev/null; exit 143' INT TERM

# Divergence watch, router2 only
watch=
if [ "$router" = router2 ]; then
  "${PYTHON:-python3}" flow/router_watch.py "$prefix" --pid "$pnr" &
  watch=$!
fi

status=0
wait "$pnr" || status=$?
watch_status=0
if [ -n "$watch" ]; then
  wait "$watch" || watch_status=$?
fi

# Verdict
if [ -f "$prefix.diverged" ]; then
  echo "pnr: $(head -n 1 "$prefix.diverged")" >&2
  exit 3
fi
if [ "$status" -eq 124 ]; then
  echo "timed out after $limit s" > "$prefix.timeout"
  echo "pnr: timed out after $limit s" >&2
  exit 124
fi
if [ "$watch_status" -ne 0 ]; then
  [ -f "$prefix.watch-failed" ] || echo "router watch failed with status $watch_status" > "$prefix.watch-failed"
  echo "pnr: $(head -n 1 "$prefix.watch-failed")" >&2
  exit 2
fi
exit "$status"
