#!/bin/bash
# Four-state power-up run of dpd_top in Icarus: tb/fourstate/run.sh [--negative] [--replace FILE]...
set -u
cd "$(dirname "$0")/../.."

negative=0
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    --negative) negative=1 ;;
    --replace) shift; replacements+=("${1:?--replace needs a file}") ;;
    *) echo "usage: tb/fourstate/run.sh [--negative] [--replace FILE]..." >&2; exit 2 ;;
  esac
  shift
done

. flow/fail.sh

out=build/signoff/fourstate
mkdir -p "$out"
command -v iverilog > /dev/null || fail "tools: iverilog not found"
command -v vvp > /dev/null || fail "tools: vvp not found"
iverilog -V 2>&1 | head -1 | grep -q "version 13" || fail "tools: $(iverilog -V 2>&1 | head -1), Icarus 13 expected"

# A replacement takes the place of the repository file of the same name. It is for trying a fix before it is
# committed, so such a run never counts as a pass.
sources=$(find rtl -name '*.sv' | sort)
for file in "${replacements[@]}"; do
  [ -s "$file" ] || fail "replace: no file $file"
  original=$(echo "$sources" | grep "/$(basename "$file")$") || fail "replace: no rtl file named $(basename "$file")"
  sources=$(echo "$sources" | grep -v "^$original$"; echo "$file")
  echo "NOTE $original replaced by $file"
done

iverilog -g2012 -o "$out/tb.vvp" -s tb_fourstate -Irtl/gen $sources sim/ecp5/*.sv tb/fourstate/tb_fourstate.sv \
  > "$out/build.log" 2>&1
status=$?
grep -E ": (error:|syntax error|sorry: (unpacked|packed|\"inside\"|Array slices))" "$out/build.log" | sort -u
[ $status -eq 0 ] && [ -s "$out/tb.vvp" ] || fail "build: Icarus cannot compile the design (messages above, $out/build.log)"
echo "Icarus warnings about constant selects in always_* processes: $(grep -c 'constant selects' "$out/build.log")"

# the run starts at power-up and lasts past the end of DAC link training (4,096 frames, 133 us)
plant=""
[ $negative -eq 1 ] && plant=+plant_x
start=$(date +%s)
timeout "${FOURSTATE_TIMEOUT:-900}" vvp -n "$out/tb.vvp" +run_us=150 $plant > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out: vvp ran past ${FOURSTATE_TIMEOUT:-900} s"
grep -E "^(rst_n|every|planted|NOTE)" "$out/sim.log"
grep -E "^(PASS|FAIL) " "$out/sim.log"
grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" || fail "incomplete: no count line in $out/sim.log (exit $status)"
echo "simulation wall time $(( $(date +%s) - start )) s"

passed=$(grep -c "^PASS " "$out/sim.log")
failed=$(grep -c "^FAIL " "$out/sim.log")
if [ $negative -eq 1 ]; then
  if grep -q "^FAIL fourstate_obs_sel:" "$out/sim.log"; then
    echo "PASS negative_fourstate: the planted X on obs_sel was reported"
    passed=1 failed=0
  else
    echo "FAIL negative_fourstate: the planted X on obs_sel was not reported"
    passed=0 failed=1
  fi
fi
echo "$passed passed, $failed failed"
if [ ${#replacements[@]} -gt 0 ]; then
  echo "NOTE not a sign-off run: ${#replacements[@]} file(s) replaced"
  exit 3
fi
[ "$failed" -eq 0 ]
