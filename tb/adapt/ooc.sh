#!/usr/bin/env bash
# Out-of-context synthesis and placement of the capture buffers and the covariance array
#   ooc.sh                              both blocks, seeds 1 to 3 side by side
#   ooc.sh TOP TAG SEED CLOCK=MHZ ...   one block and seed
# SPEED selects the grade (8 unless set). Another grade's runs go into grade7-TOP-TAG and so on.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
speed=${SPEED:-8}
case "$speed" in 6|7|8) ;; *) echo "SPEED must be 6, 7 or 8" >&2; exit 1 ;; esac
grade=
[ "$speed" = 8 ] || grade=grade$speed-

if [ $# -eq 0 ]; then
  tag=$(git -C "$root" rev-parse --short HEAD)
  covariance=(covariance "$tag" SEED clk=82)
  capture=(capture "$tag" SEED sample_clk=123 adapt_clk=82)

  # seed 1 synthesizes, the other two reuse its netlist
  for block in covariance capture; do
    declare -n run=$block
    "$0" "${run[@]/SEED/1}" || true
    { "$0" "${run[@]/SEED/2}" || true; } &
    { "$0" "${run[@]/SEED/3}" || true; } &
    wait
  done

  met=0
  for log in "$root"/build/covariance/ooc/"$grade"{covariance,capture}-"$tag"/pnr-*.log; do
    echo "$log"
    grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" "$log" | head -4
    # placement prints an estimate first, and only the figures after routing count
    routed=$(sed -n '/Routing complete/,$p' "$log" | grep "Max frequency" || true)
    echo "$routed"
    [ -n "$routed" ] && ! grep -q "FAIL at" <<< "$routed" && met=$((met + 1))
  done
  echo "$met of 6 runs meet every clock"
  [ "$met" -eq 6 ]
  exit
fi

top=$1
tag=$2
seed=$3
shift 3

out=$root/build/covariance/ooc/$grade$top-$tag
mkdir -p "$out"

sources=("$root/flow/ecp5_cells.sv" "$root/rtl/common/sync2.sv" "$root/rtl/actuator/mag_index.sv" "$root/rtl/actuator/registered_multiplier.sv"
         "$root/rtl/adapt/capture.sv"
         "$root/rtl/adapt/covariance.sv")

if [ ! -f "$out/$top.json" ]; then
  yosys -q -l "$out/synth.log" -p "read_slang -G PSI_FILE=\"$root/rtl/gen/psi_rom.hex\" ${sources[*]} --top $top;
    synth_ecp5 -top $top -json $out/$top.json; tee -o $out/stat.txt stat"
fi

: > "$out/clocks.py"
for clock in "$@"; do
  echo "ctx.addClock(\"${clock%%=*}\", ${clock##*=})" >> "$out/clocks.py"
done

nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --out-of-context --json "$out/$top.json" \
  --pre-pack "$out/clocks.py" --seed "$seed" --report "$out/report-$seed.json" \
  --log "$out/pnr-$seed.log" > /dev/null 2>&1 || { echo "nextpnr failed: $out/pnr-$seed.log"; exit 1; }
