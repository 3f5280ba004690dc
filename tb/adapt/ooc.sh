#!/usr/bin/env bash
# Out-of-context synthesis and placement of one adapt block
#   ooc.sh TOP TAG SEED CLOCK=MHZ [CLOCK=MHZ ...]
set -euo pipefail

top=$1
tag=$2
seed=$3
shift 3

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/covariance/ooc/$top-$tag
mkdir -p "$out"

sources=("$root/rtl/common/sync2.sv" "$root/rtl/actuator/mag_index.sv" "$root/rtl/adapt/capture.sv"
         "$root/rtl/adapt/covariance.sv")

if [ ! -f "$out/$top.json" ]; then
  yosys -q -l "$out/synth.log" -p "read_slang -G PSI_FILE=\"$root/rtl/gen/psi_rom.hex\" ${sources[*]} --top $top;
    synth_ecp5 -top $top -json $out/$top.json; tee -o $out/stat.txt stat"
fi

: > "$out/clocks.py"
for clock in "$@"; do
  echo "ctx.addClock(\"${clock%%=*}\", ${clock##*=})" >> "$out/clocks.py"
done

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$out/$top.json" \
  --pre-pack "$out/clocks.py" --seed "$seed" --report "$out/report-$seed.json" \
  --log "$out/pnr-$seed.log" > /dev/null 2>&1
