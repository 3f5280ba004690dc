#!/usr/bin/env bash
# Adaptation-domain register testbenches, and the planted faults that they must catch
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/regs
out=$root/build/regs-tb
mkdir -p "$out"

passed=0
failed=0

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL tool $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# build NAME TOP SOURCE...: a failed build leaves no binary, so its run fails too
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$out/obj-$name"
  verilator --binary --timing -j 1 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    -I"$here" --top-module "$top" -Mdir "$out/obj-$name" -o sim "$@" > "$out/build-$name.log" 2>&1
}

# plant NAME FILE FROM TO: a copy of FILE with one fault
plant() {
  local name=$1 file=$2 from=$3 to=$4
  python3 - "$file" "$out/plant-$name.sv" "$from" "$to" > "$out/plant-$name.log" 2>&1 <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"planted fault not applicable: {old!r} occurs {text.count(old)} times")
open(copy, "w").write(text.replace(old, new))
EOF
}

registers=$root/rtl/ctrl/adapt_regs.sv
config=$root/rtl/ctrl/config_sync.sv
crossing=("$root/rtl/common/sync2.sv" "$root/rtl/ctrl/bus_crossing.sv" "$root/rtl/ctrl/ctrl_regs.sv"
          "$root/rtl/ctrl/spi_master.sv" "$root/sim/ecp5/OFS1P3DX.sv")

rm -f "$out"/plant-*.sv
plant unobserved "$registers" "
                              && bus_wdata[1] == obs_select;" ";"
plant capture-during-meter "$registers" "capture_start_ready && adapt_enable && !meter_busy;" \
  "capture_start_ready && adapt_enable;"
plant meter-during-capture "$registers" "adapt_enable && !capture_busy && !generator_busy" \
  "adapt_enable && !generator_busy"
plant sticky "$registers" "if (meter_attempt)        {meter_done_flag, meter_failed_flag} <= 2'b00;" ""
plant lock-antenna "$registers" \
  "assign table_lock = {meter_busy && meter_busy_antenna, meter_busy && !meter_busy_antenna};" \
  "assign table_lock = {meter_busy && !meter_busy_antenna, meter_busy && meter_busy_antenna};"
plant result-busy "$registers" "end else if (meter_busy) begin" "end else if (1'b0) begin"
plant abort-ignored "$registers" "covariance_abort   <= bus_wdata[3];" "covariance_abort   <= 1'b0;"
plant word-held "$config" "assign send = !req && !ack_seen && (!delivered || src_data != hold);" \
  "assign send = !req && !ack_seen && !delivered;"

# The designs and the planted copies build side by side.
faults="unobserved capture-during-meter meter-during-capture sticky lock-antenna result-busy abort-ignored"
build registers adapt_regs_tb "$registers" "$here/adapt_regs_tb.sv" &
build ordering ordering_tb "${crossing[@]}" "$config" "$registers" "$here/ordering_tb.sv" &
for fault in $faults; do
  [ -s "$out/plant-$fault.sv" ] && build "$fault" adapt_regs_tb "$out/plant-$fault.sv" "$here/adapt_regs_tb.sv" &
done
[ -s "$out/plant-word-held.sv" ] && build word-held ordering_tb "${crossing[@]}" "$out/plant-word-held.sv" \
  "$registers" "$here/ordering_tb.sv" &
wait

# simulate NAME: runs one binary, prints its PASS, FAIL and FIGURE lines, and counts its results
simulate() {
  local name=$1 log=$out/$1.log
  if [ ! -x "$out/obj-$name/sim" ]; then
    echo "FAIL $name testbench build, see $out/build-$name.log"
    failed=$((failed + 1))
    return
  fi
  timeout 120 "$out/obj-$name/sim" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|FIGURE) |^  " "$log"
  passed=$((passed + $(grep -c "^PASS " "$log")))
  failed=$((failed + $(grep -c "^FAIL " "$log")))
  if [ "$status" -ne 0 ] && ! grep -q "^FAIL " "$log"; then
    echo "FAIL $name ended with status $status and no failed test, see $log"
    failed=$((failed + 1))
  fi
  if ! grep -q "^PASS " "$log"; then
    echo "FAIL $name reported no test, see $log"
    failed=$((failed + 1))
  fi
}

simulate registers
simulate ordering

# expect_fail FAULT TEST...: the copy builds and runs, and each named test fails on it
expect_fail() {
  local fault=$1
  shift
  local log=$out/planted-$fault.log
  if [ ! -s "$out/plant-$fault.sv" ]; then
    echo "FAIL planted-$fault: fault not planted, see $out/plant-$fault.log"
    failed=$((failed + 1))
    return
  fi
  if [ ! -x "$out/obj-$fault/sim" ]; then
    echo "FAIL planted-$fault: not built, see $out/build-$fault.log"
    failed=$((failed + 1))
    return
  fi
  timeout 120 "$out/obj-$fault/sim" > "$log" 2>&1
  local test missed=""
  for test in "$@"; do
    grep -q "^FAIL $test\$" "$log" || missed="$missed $test"
  done
  if [ -z "$missed" ]; then
    echo "PASS planted-$fault failed as expected:$(printf ' %s' "$@")"
    passed=$((passed + 1))
  else
    echo "FAIL planted-$fault was not caught by:$missed, see $log"
    failed=$((failed + 1))
  fi
}

expect_fail unobserved meter-refused-unobserved-antenna-0 meter-refused-unobserved-antenna-1
expect_fail capture-during-meter capture-refused-while-meter-runs-antenna-0 capture-refused-while-meter-runs-antenna-1
expect_fail meter-during-capture meter-refused-while-capture-runs
expect_fail sticky meter-status-sticky
expect_fail lock-antenna table-write-interleaved-antenna-0 swap-interleaved-antenna-1
expect_fail result-busy meter-result-refused-while-busy
expect_fail abort-ignored covariance-abort covariance-abort-with-start
expect_fail word-held start-after-select start-after-select-wait-behind-lag-change

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
