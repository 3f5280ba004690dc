#!/bin/bash
# Place and route of dpd_top: flow/pnr.sh SEED, or flow/pnr.sh pack for the packing check only.
# SPEED=7 routes on grade 7 into build/top/grade7-seedN (grade 8 is the default), PLACER=heap places with HeAP.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:?usage: flow/pnr.sh SEED|pack}
out=${OUT:-build/top}
netlist=$out/dpd_top.json
test -s "$netlist" || { echo "no netlist $netlist, run flow/synth.sh first" >&2; exit 1; }

python3 flow/check_pins.py

if [ "$mode" = pack ]; then
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" --lpf constraints/dpd_top.lpf \
    --pack-only --log "$out/pack.log"
  exit 0
fi

speed=${SPEED:-8}
case "$speed" in 6|7|8) ;; *) echo "SPEED must be 6, 7 or 8" >&2; exit 1 ;; esac
run=$out/seed$mode
[ "$speed" = 8 ] || run=$out/grade$speed-seed$mode
mkdir -p "$run"

# router1. On the same placements router2 left bus and sample-domain nets on detours of up to 10 ns in the
# congested middle of the die and did not converge on grade-7 seed 2 (runs/pnr-router1.md)
router=(--router router1)

# CONGESTION=1 routes with router2 instead, for its heatmap of every iteration, and keeps the placement, for
# flow/congestion.py
congestion=()
if [ -n "${CONGESTION:-}" ]; then
  mkdir -p "$run/heat"
  export PLACEMENT_DUMP=$run/placement.json
  router=(--router router2 --tmg-ripup)
  congestion=(--router2-heatmap "$run/heat/router2" --pre-route flow/placement_dump.py)
fi

# FLOORPLAN=sample puts back the held cells that refinement moved out of their regions
repair=()
[ "${FLOORPLAN:-}" = sample ] && repair=(--pre-route flow/region_repair.py)

nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --json "$netlist" --lpf constraints/dpd_top.lpf \
  --placer "${PLACER:-static}" "${router[@]}" --pre-place flow/floorplan.py --seed "$mode" \
  "${congestion[@]}" "${repair[@]}" \
  --report "$run/report.json" --detailed-timing-report --write "$run/routed.json" --textcfg "$run/dpd_top.config" \
  --log "$run/pnr.log"
