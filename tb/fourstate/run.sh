#!/bin/bash
# Four-state power-up run of dpd_top in Icarus, with its negative run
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

# The run starts at power-up and lasts past the end of DAC link training (4,096 frames, 133 us). The negative
# run plants an X on the observation select register and on the solver flag, and both must be reported.
simulate() {
  timeout "${FOURSTATE_TIMEOUT:-900}" vvp -n "$out/tb.vvp" +run_us=150 "$@"
  [ $? -eq 124 ] && echo "FAIL time-out: vvp ran past ${FOURSTATE_TIMEOUT:-900} s"
}

passed=0
failed=0
start=$(date +%s)
if [ $negative -eq 0 ]; then
  simulate > "$out/sim.log" 2>&1
  grep -E "^(rst_n|every|NOTE)" "$out/sim.log"
  grep -E "^(PASS|FAIL) " "$out/sim.log"
  if grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log"; then
    passed=$(grep -c "^PASS " "$out/sim.log")
    failed=$(grep -c "^FAIL " "$out/sim.log")
  else
    echo "FAIL incomplete: no count line in $out/sim.log"
    failed=1
  fi
fi

simulate +plant_x > "$out/negative.log" 2>&1
grep -E "^planted" "$out/negative.log"
if grep -q "^FAIL fourstate_obs_sel:" "$out/negative.log" && grep -q "^FAIL fourstate_solver:" "$out/negative.log"; then
  echo "PASS negative_fourstate: the planted X on obs_sel and on the solver flag were reported"
  passed=$((passed + 1))
else
  echo "FAIL negative_fourstate: a planted X (obs_sel, solver flag) was not reported ($out/negative.log)"
  failed=$((failed + 1))
fi
echo "simulation wall time $(( $(date +%s) - start )) s"

echo "$passed passed, $failed failed"
if [ ${#replacements[@]} -gt 0 ]; then
  echo "NOTE not a sign-off run: ${#replacements[@]} file(s) replaced"
  exit 3
fi
[ "$failed" -eq 0 ]
