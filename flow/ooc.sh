#!/bin/bash
# Out-of-context synthesis, place and route of one unit: flow/ooc.sh TOP FREQ_MHZ SEED
# SPEED=7 places on grade 7 into build/ooc/TOP/grade7-seedN (grade 8 is the default).
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:?usage: flow/ooc.sh TOP FREQ_MHZ SEED}
frequency=${2:?usage: flow/ooc.sh TOP FREQ_MHZ SEED}
seed=${3:?usage: flow/ooc.sh TOP FREQ_MHZ SEED}
speed=${SPEED:-8}
case "$speed" in 6|7|8) ;; *) echo "SPEED must be 6, 7 or 8" >&2; exit 1 ;; esac
run=seed$seed
[ "$speed" = 8 ] || run=grade$speed-seed$seed
out=${OUT:-build/ooc}/$top/$run
mkdir -p "$out"

sources=$(find rtl -name '*.sv' | sort | tr '\n' ' ')
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS flow/ecp5_cells.sv $sources --top $top
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
"

# Every clock input of the unit gets the same frequency, given on the command line.
nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --json "$out/$top.json" --out-of-context \
  --freq "$frequency" --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log"

python3 flow/timing_summary.py --no-expected "$out"
