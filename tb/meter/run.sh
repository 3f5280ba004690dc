#!/usr/bin/env bash
# Interleaved meter against the model's sums, and the runs that must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/meter
out=${METER_TB_OUT:-$root/build/meter-tb}
jobs=${JOBS:-4}
mkdir -p "$out"

passed=0
failed=0

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL tool $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# vectors from the model, and one case again with a corrupted expected word; a case without vectors fails alone
cases=$(python3 "$here/meter_case.py" --list x) || { echo "FAIL case list"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$out/cases" "$out/corrupt" "$out/logs"
mkdir -p "$out/cases" "$out/corrupt" "$out/logs"
printf '%s\n' $cases | xargs -P "$jobs" -I{} sh -c \
  "python3 '$here/meter_case.py' '$out/cases' --case {} > '$out/logs/{}.vectors' 2>&1 || rm -rf '$out/cases/{}'"
python3 "$here/meter_case.py" "$out/corrupt" --case steady --corrupt > "$out/logs/corrupt.vectors" 2>&1

# testbench
build() {
  local name=$1 source=$2
  rm -rf "$out/obj-$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-TIMESCALEMOD --top-module meter_tb \
    -y "$root/rtl/common" -y "$root/rtl/actuator" -y "$root/rtl/adapt" -y "$root/sim/ecp5" -Mdir "$out/obj-$name" -o sim "$source" \
    "$here/meter_tb.sv" > "$out/build-$name.log" 2>&1
}
build meter "$root/rtl/adapt/meter.sv" || { echo "FAIL testbench build, see $out/build-meter.log"; echo "0 passed, 1 failed"; exit 1; }

# simulate NAME CASE_FOLDER BINARY: PASS or FAIL line of one case
simulate() {
  local name=$1 folder=$2 binary=$3
  timeout 1200 "$binary" +case="$folder" > "$out/logs/$name.log" 2>&1
  if grep -q "^PASS " "$out/logs/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $out/logs/$name.log"
    grep -m4 "^FAIL run" "$out/logs/$name.log" | sed 's/^/  /'
  fi
}
export -f simulate
export out

printf '%s\n' $cases | xargs -P "$jobs" -I{} bash -c \
  'if [ -s "$out/cases/{}/control.txt" ]; then simulate {} "$out/cases/{}" "$out/obj-meter/sim"; else
     echo "FAIL {}: no vectors, see $out/logs/{}.vectors"; tail -1 "$out/logs/{}.vectors" | sed "s/^/  /"; fi \
     > "$out/logs/{}.result"'
for name in $cases; do
  cat "$out/logs/$name.result"
  if grep -q "^PASS" "$out/logs/$name.result"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# expect_fail NAME CASE_FOLDER BINARY: a run that must fail its checks, not crash
expect_fail() {
  local name=$1
  simulate "$@" > "$out/logs/$name.result"
  if grep -q "^PASS" "$out/logs/$name.result"; then
    echo "BAD  $name passed, expected to fail"
    failed=$((failed + 1))
  elif grep -q "^FAIL run" "$out/logs/$name.log"; then
    echo "ok   $name failed as expected: $(grep -m1 '^FAIL run' "$out/logs/$name.log")"
    passed=$((passed + 1))
  else
    echo "BAD  $name ended without a check failing, see $out/logs/$name.log"
    failed=$((failed + 1))
  fi
}

expect_fail corrupt-expected "$out/corrupt/steady" "$out/obj-meter/sim"

# planted faults, each in a copy of the meter and each run on the case that is written to catch it
plant() {
  local name=$1 from=$2 to=$3
  python3 - "$root/rtl/adapt/meter.sv" "$out/plant-$name.sv" "$from" "$to" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"planted fault not applicable: {old!r} occurs {text.count(old)} times")
open(copy, "w").write(text.replace(old, new))
EOF
}
planted() {
  local name=$1 case=$2 from=$3 to=$4
  if plant "$name" "$from" "$to" > "$out/logs/plant-$name.log" 2>&1 && build "$name" "$out/plant-$name.sv"; then
    expect_fail "planted-$name" "$out/cases/$case" "$out/obj-$name/sim"
  else
    echo "BAD  planted-$name not built, see $out/logs/plant-$name.log and $out/build-$name.log"
    failed=$((failed + 1))
  fi
}
planted guard-short guard-edges "localparam int SPAN         = 35;" "localparam int SPAN         = 34;"
planted floor-strict floor-equal "(REMAINING_WIDTH'(floor_held)) - REMAINING_WIDTH'(1);" "(REMAINING_WIDTH'(floor_held));"
planted x-before-delay early-window "power <= zero_delay[POWER_STAGE-1] ? '0 : " "power <= "
planted pairs-before-delay steady "early_left <= 12'(sample_delay) + 12'(GUARD);" "early_left <= 12'(GUARD);"

# four-state runs in Icarus: both reset cases, and a copy whose busy antenna is left without reset
icarus() {
  local name=$1 source=$2
  rm -f "$out/$name.vvp"
  iverilog -g2012 -Y .sv -y "$root/rtl/common" -y "$root/rtl/actuator" -y "$root/rtl/adapt" -y "$root/sim/ecp5" \
    -o "$out/$name.vvp" "$source" "$here/meter_tb.sv" > "$out/build-$name.log" 2>&1
}
four_state() {
  local name=$1 case=$2 binary=$3
  timeout 1200 vvp -n "$binary" +case="$out/cases/$case" > "$out/logs/$name.log" 2>&1
  if grep -q "^PASS " "$out/logs/$name.log"; then echo "PASS $name"; else echo "FAIL $name, see $out/logs/$name.log"; fi
}
if ! command -v iverilog > /dev/null; then
  echo "FAIL four-state runs: iverilog not found"
  failed=$((failed + 1))
elif icarus four-state "$root/rtl/adapt/meter.sv" && plant unreset-antenna "      busy_antenna <= 1'b0;
" "" > "$out/logs/plant-unreset-antenna.log" 2>&1 && icarus four-state-planted "$out/plant-unreset-antenna.sv"; then
  four_state four-state-reset reset-then-start "$out/four-state.vvp" > "$out/logs/four-state-reset.result" &
  four_state four-state-adapt-reset adapt-reset-then-start "$out/four-state.vvp" \
    > "$out/logs/four-state-adapt-reset.result" &
  timeout 1200 vvp -n "$out/four-state-planted.vvp" +case="$out/cases/deadline-zero" \
    > "$out/logs/four-state-planted.log" 2>&1 &
  wait
  for name in four-state-reset four-state-adapt-reset; do
    cat "$out/logs/$name.result"
    if grep -q "^PASS" "$out/logs/$name.result"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
  if grep -q "^FAIL run 0: unknown adapt-domain output" "$out/logs/four-state-planted.log"; then
    echo "ok   four-state-planted failed as expected: $(grep -m1 '^FAIL run' "$out/logs/four-state-planted.log")"
    passed=$((passed + 1))
  else
    echo "BAD  four-state-planted did not report an unknown output, see $out/logs/four-state-planted.log"
    failed=$((failed + 1))
  fi
else
  echo "FAIL four-state build, see $out/build-four-state.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
