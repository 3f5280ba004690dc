#!/bin/bash
# Out-of-context synthesis, place and route of one unit: flow/ooc.sh TOP FREQ_MHZ SEED
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:?usage: flow/ooc.sh TOP FREQ_MHZ SEED}
frequency=${2:?usage: flow/ooc.sh TOP FREQ_MHZ SEED}
seed=${3:?usage: flow/ooc.sh TOP FREQ_MHZ SEED}
out=${OUT:-build/ooc}/$top/seed$seed
mkdir -p "$out"

sources=$(find rtl -name '*.sv' | sort | tr '\n' ' ')
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS flow/ecp5_cells.sv $sources --top $top
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
"

# Every clock input of the unit gets the same frequency, given on the command line.
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$top.json" --out-of-context \
  --freq "$frequency" --placer static --seed "$seed" \
  --report "$out/report.json" --log "$out/pnr.log"

python3 flow/timing_summary.py --no-expected "$out"
