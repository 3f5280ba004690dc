#!/usr/bin/env bash
# Firmware on cpu_system against the model's slot decisions, case by case, and the runs that must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/fw
out=$root/build/fw-tb
jobs=${JOBS:-$(nproc)}
mkdir -p "$out"
cd "$root"

passed=0
failed=0

for tool in riscv64-unknown-elf-gcc riscv64-unknown-elf-nm riscv64-unknown-elf-objcopy verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL tool $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

abort() {
  echo "FAIL $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# firmware image, and copies with a fault planted: the pair check's rollback margin 1.54 instead of 1.585, the
# meter's banks read the wrong way round, and the meter's margin 1.022 instead of 1.023
fw/build.sh > "$out/firmware.log" 2>&1 || abort "firmware build, see $out/firmware.log"
mkdir -p "$out/image"
cp build/fw/imem.hex build/fw/dmem.hex build/fw/firmware.elf "$out/image/"

# plant NAME FILE SED_EXPRESSION: a copy of fw/ with one line changed, built in its own folder
plant() {
  local name=$1 file=$2 expression=$3
  local copy=$out/planted-$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r fw "$copy/fw"
  sed -i "$expression" "$copy/fw/$file"
  cmp -s "fw/$file" "$copy/fw/$file" && abort "planted $name not found in fw/$file"
  "$copy/fw/build.sh" > "$out/planted-$name.log" 2>&1 || abort "planted $name build, see $out/planted-$name.log"
}
plant margin firmware.h 's/^#define MARGIN_HIGH           1585$/#define MARGIN_HIGH           1540/'
plant meter-banks hardware.c 's/uint32_t bank = (uint32_t)(entry ? new_bank : !new_bank);/uint32_t bank = (uint32_t)(entry ? !new_bank : new_bank);/'
plant meter-margin firmware.h 's/^#define METER_MARGIN_HIGH     1023$/#define METER_MARGIN_HIGH     1022/'

# where a case sets firmware state before a slot
riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 -O2 -ffreestanding -c -Ifw -o "$out/layout.o" "$here/layout.c" \
  && riscv64-unknown-elf-objcopy -O binary -j .rodata "$out/layout.o" "$out/layout.bin" || abort "layout build"
layout() {
  local address
  address=$(riscv64-unknown-elf-nm "$1" | awk '$3 == "fw" {print $1}')
  [ -n "$address" ] || return 1
  python3 - "$out/layout.bin" "$((16#$address))" <<'EOF'
import struct, sys
names = ["antenna", "antenna_size", "lambda_log2", "step_shift", "blamed", "accepted_run", "deferred"]
print("fw", sys.argv[2])
for name, value in zip(names, struct.unpack("<7I", open(sys.argv[1], "rb").read()[:28])):
    print(name, value)
EOF
}
layout "$out/image/firmware.elf" > "$out/layout.txt" || abort "no symbol fw in the firmware image"
for name in margin meter-banks meter-margin; do
  layout "$out/planted-$name/build/fw/firmware.elf" > "$out/planted-$name/layout.txt" \
    || abort "no symbol fw in the planted image $name"
done

# traces and testbench side by side
rm -rf "$out/traces" "$out/logs"
mkdir -p "$out/traces" "$out/logs"
# FW_CASES limits the run to some cases, which leaves the runs that must fail without their traces
cases=${FW_CASES:-$(python3 "$here/record_slots.py" --list x)}
timeout 1800 python3 "$here/record_slots.py" "$out/traces" --jobs "$jobs" $(printf -- '--case %s ' $cases) \
  > "$out/record.log" 2>&1 &
recorder=$!
rm -rf "$out/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY -Wno-MULTIDRIVEN --top-module tb_firmware -Mdir "$out/obj" \
  -o sim rtl/ctrl/cpu/*.sv "$here/tb_firmware.sv" "$here/engine_model.cpp" > "$out/build.log" 2>&1 \
  || { wait $recorder; abort "testbench build, see $out/build.log"; }
wait $recorder || abort "trace recorder, see $out/record.log"
for name in $cases; do
  [ -s "$out/traces/$name.trace" ] || abort "no trace for $name"
done

# simulate NAME TRACE IMAGE_DIRECTORY LAYOUT [LIMIT]: one run, at most 3 million cycles a slot
simulate() {
  local name=$1 trace=$2 image=$3 layout=$4
  local slots
  slots=$(awk '$1 == "slots" {print $2}' "$trace")
  rm -f "$out/logs/$name.log"
  timeout 600 "$out/obj/sim" +trace="$trace" +log="$out/logs/$name.log" +layout="$layout" \
    +imem="$image/imem.hex" +dmem="$image/dmem.hex" +limit=${5:-$((slots * 3000000 + 5000000))} \
    > "$out/logs/$name.sim" 2>&1
  python3 "$here/compare.py" "$name" "$trace" "$out/logs/$name.log"
}
export -f simulate
export out here

printf '%s\n' $cases | xargs -P "$jobs" -I{} bash -c \
  'simulate {} "$out/traces/{}.trace" "$out/image" "$out/layout.txt" > "$out/logs/{}.result" 2>&1'
for name in $cases; do
  if grep -q "^PASS $name" "$out/logs/$name.result" 2> /dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "$out/logs/$name.result" 2> /dev/null || echo "FAIL $name: no result"
done

# expect NAME COMMAND...: a run that must fail
expect_fail() {
  local name=$1
  shift
  if "$@" > "$out/logs/$name.result" 2>&1; then
    echo "BAD  $name passed, expected to fail"
    failed=$((failed + 1))
  elif grep -q "^FAIL" "$out/logs/$name.result"; then
    echo "ok   $name failed as expected: $(grep -m1 '^  ' "$out/logs/$name.result" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "BAD  $name crashed instead of failing"
    failed=$((failed + 1))
  fi
}

# a solver flag of the trace turned into a rank flag, the banks of a meter run swapped in the trace, a run cut
# short, and the firmware with each planted fault
corrupt=$out/traces/corrupt-solver-flag.trace
awk '!done && $1 == "solve" && $3 == 0 {$3 = 2; done = 1} {print}' "$out/traces/default-layout-pa1.trace" > "$corrupt"
expect_fail corrupt-solver-flag simulate corrupt-solver-flag "$corrupt" "$out/image" "$out/layout.txt"
corrupt=$out/traces/corrupt-meter-banks.trace
awk '!done && $1 == "meter" && $3 == "valid" {
       line = $1 " " $2 " " $3
       for (k = 36; k <= 67; k++) line = line " " $k
       for (k = 4; k <= 35; k++) line = line " " $k
       print line; done = 1; next
     } {print}' "$out/traces/interleaved-default-layout-pa1.trace" > "$corrupt"
expect_fail corrupt-meter-banks simulate corrupt-meter-banks "$corrupt" "$out/image" "$out/layout.txt"
expect_fail time-out simulate time-out "$out/traces/default-layout-pa1.trace" "$out/image" "$out/layout.txt" 100000
expect_fail planted-margin simulate planted-margin "$out/traces/confirm-within-margin.trace" \
  "$out/planted-margin/build/fw" "$out/planted-margin/layout.txt"
expect_fail planted-meter-banks simulate planted-meter-banks "$out/traces/interleaved-default-layout-pa1.trace" \
  "$out/planted-meter-banks/build/fw" "$out/planted-meter-banks/layout.txt"
expect_fail planted-meter-margin simulate planted-meter-margin "$out/traces/interleaved-meter-at-margin.trace" \
  "$out/planted-meter-margin/build/fw" "$out/planted-meter-margin/layout.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
