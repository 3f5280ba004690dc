#!/usr/bin/env bash
# Capture and covariance testbenches, and the planted faults that they must catch
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/covariance/tb
mkdir -p "$out"

passed=0
failed=0

# A failed build removes its binary and counts as a failed check, so a planted fault is never caught by a
# simulator that did not build
verilate() {
  local name=$1 top=$2
  shift 2
  rm -f "$out/obj-$name/sim"
  verilator --binary --timing -j 2 -I"$root/tb/adapt" -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-TIMESCALEMOD \
    --top-module "$top" -Mdir "$out/obj-$name" -o sim "$@" > "$out/build-$name.log" 2>&1 \
    || { echo "BAD  build $name, see $out/build-$name.log"; failed=$((failed + 1)); }
}

# expect NAME pass|fail COMMAND...: record whether the command ended as expected
expect() {
  local name=$1 wanted=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$wanted" ]; then
    echo "ok   $name (${result}ed as expected)"
    passed=$((passed + 1))
  else
    echo "BAD  $name (${result}ed, expected to ${wanted}), see $out/$name.log"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
    # the planted-fault runner only needs to know that some check failed
    if [ -n "${FAIL_FAST:-}" ]; then echo "$passed passed, $failed failed"; exit 1; fi
  fi
}

common=("$root/rtl/common/sync2.sv" "$root/rtl/actuator/mag_index.sv" "$root/rtl/actuator/registered_multiplier.sv"
        "$root/sim/ecp5/MULT18X18D.sv")
capture=$root/rtl/adapt/capture.sv
covariance=$root/rtl/adapt/covariance.sv

# vectors
vectors=$out/vectors
(cd "$root/model" && python3 -m dpd.vectors "$vectors/low-default" --case covariance --rms -20 --seed 1 \
  && python3 -m dpd.vectors "$vectors/low-random" --case covariance --rms -20 --seed 4 --random-layout \
  && python3 -m dpd.vectors "$vectors/full-random" --case covariance --rms -1 --seed 2 --random-layout) \
  > "$out/vectors.log" 2>&1 || { echo "BAD  vector generation, see $out/vectors.log"; failed=$((failed + 1)); }
python3 "$root/tb/adapt/covariance_case.py" "$vectors/limits" --seed 3 >> "$out/vectors.log" 2>&1 \
  && python3 "$root/tb/adapt/covariance_case.py" "$vectors/limits-corrupt" --seed 3 --corrupt >> "$out/vectors.log" 2>&1 \
  || { echo "BAD  limit vectors, see $out/vectors.log"; failed=$((failed + 1)); }

# testbenches on the design
verilate covariance covariance_tb "${common[@]}" "$capture" "$covariance" "$root/tb/adapt/covariance_tb.sv"
verilate capture capture_tb "${common[@]}" "$capture" "$root/tb/adapt/capture_tb.sv"
run_covariance() { (cd "$root" && "$out/obj-$1/sim" +first="$vectors/$2" +second="$vectors/$3"); }

expect capture                 pass "$out/obj-capture/sim"
expect capture-perturbed       fail "$out/obj-capture/sim" +perturb=77
expect covariance-default      pass run_covariance covariance low-default full-random
expect covariance-random       pass run_covariance covariance limits low-random
expect covariance-corrupt      fail run_covariance covariance low-default limits-corrupt

# planted faults, each in a copy of one source file
plant() {
  local name=$1 file=$2 from=$3 to=$4
  local copy=$out/plant-$name.sv
  rm -f "$copy"
  python3 - "$file" "$copy" "$from" "$to" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"planted fault not applicable: {old!r} occurs {text.count(old)} times")
open(copy, "w").write(text.replace(old, new))
EOF
  [ -s "$copy" ] || { echo "BAD  plant $name"; failed=$((failed + 1)); }
}

plant window "$capture" "window_end && !remaining_next[REMAINING_WIDTH-1]" "1'b0"
plant retry "$capture" "assign count_retry    = weak_end || (!valid_stage && write_address != '0);" \
  "assign count_retry    = weak_end;"
plant conflict "$capture" "&& !(array_busy && array_half == start_half)" ""
plant abort "$capture" "end else if (request && !adapt_armed) begin" "end else if (1'b0) begin"
plant armed "$capture" "assign start_ready = adapt_armed && !request" "assign start_ready = !request"
plant deadline "$capture" "end else if (time_out) begin" "end else if (1'b0) begin"
plant withdraw "$capture" "      running  <= 1'b0;
      complete <= 1'b0;" "      complete <= 1'b0;"
plant host-reset "$capture" "assign host_read_ready = adapt_ready && !array_read" "assign host_read_ready = !array_read"
plant host-stream "$capture" "host_stream_read[1] ? y_bank_word[bank_held] : {4'b0, x_read}" "host_stream_read[1] ? {4'b0, x_read} : y_bank_word[bank_held]"
plant result-reset "$covariance" "assign result_read_ready = ready" "assign result_read_ready = 1'b1"
plant truncate "$covariance" "(weighted_low_i + 36'sd8192)" "(weighted_low_i + 36'sd0)"
plant gap "$covariance" "parameter int PASS_GAP     = 4" "parameter int PASS_GAP     = 1"
plant range "$covariance" "a_wide_i <= 40'(high_i) * 8" "a_wide_i <= 40'(high_i) * 16"
plant abort-settle "$covariance" "localparam int ABORT_SETTLE = 64;" "localparam int ABORT_SETTLE = 16;"

for fault in window retry conflict abort armed deadline withdraw host-reset; do
  verilate "capture-$fault" capture_tb "${common[@]}" "$out/plant-$fault.sv" "$root/tb/adapt/capture_tb.sv"
  expect "capture-planted-$fault" fail "$out/obj-capture-$fault/sim"
done
verilate covariance-conflict covariance_tb "${common[@]}" "$out/plant-conflict.sv" "$covariance" \
  "$root/tb/adapt/covariance_tb.sv"
expect covariance-planted-conflict fail run_covariance covariance-conflict low-default full-random
verilate covariance-host-stream covariance_tb "${common[@]}" "$out/plant-host-stream.sv" "$covariance" \
  "$root/tb/adapt/covariance_tb.sv"
expect covariance-planted-host-stream fail run_covariance covariance-host-stream low-default full-random
for fault in truncate gap range result-reset abort-settle; do
  verilate "covariance-$fault" covariance_tb "${common[@]}" "$capture" "$out/plant-$fault.sv" \
    "$root/tb/adapt/covariance_tb.sv"
  expect "covariance-planted-$fault" fail run_covariance "covariance-$fault" low-default full-random
done

# four-state runs in Icarus: the capture testbench whole, the covariance testbench through reset and a start
icarus() {
  local name=$1
  shift
  rm -f "$out/$name.vvp"
  iverilog -g2012 -I"$root/tb/adapt" -o "$out/$name.vvp" "$@" > "$out/build-$name.log" 2>&1 \
    || { echo "BAD  build $name, see $out/build-$name.log"; failed=$((failed + 1)); }
}
plant busy-reset "$covariance" "      busy       <= 1'b0;
      busy_half  <= 1'b0;" "      busy_half  <= 1'b0;"

icarus capture-icarus "${common[@]}" "$capture" "$root/tb/adapt/capture_tb.sv"
icarus covariance-icarus "${common[@]}" "$capture" "$covariance" "$root/tb/adapt/covariance_tb.sv"
icarus covariance-icarus-busy "${common[@]}" "$capture" "$out/plant-busy-reset.sv" "$root/tb/adapt/covariance_tb.sv"
run_icarus() { (cd "$root" && vvp -n "$out/$1.vvp" +first="$vectors/low-default" +second="$vectors/limits" +short); }

expect capture-four-state               pass vvp -n "$out/capture-icarus.vvp"
expect covariance-four-state            pass run_icarus covariance-icarus
expect covariance-four-state-planted    fail run_icarus covariance-icarus-busy

grep -h -m 1 "^run 0:" "$out/covariance-default.log"
grep -h "^abort" "$out/covariance-default.log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
