#!/bin/bash
# Synthesis of the whole top level for the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/top}
mkdir -p "$out"

sources=$(find rtl -name '*.sv' | sort | tr '\n' ' ')

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS flow/ecp5_cells.sv $sources --top dpd_top
  synth_ecp5 -top dpd_top -nowidelut -json $out/dpd_top.json
  tee -o $out/synth_stat.txt stat
"
