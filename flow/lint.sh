#!/bin/bash
# Verilator lint of the whole design, elaborated with our ECP5 simulation models
set -euo pipefail
cd "$(dirname "$0")/.."

sources=$(find rtl -name '*.sv' | sort)
verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module dpd_top -Irtl/gen \
  flow/lint.vlt $sources sim/ecp5/*.sv
echo "lint: verilator -Wall clean"
