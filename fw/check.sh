#!/bin/bash
# Native decision check: the firmware's slot logic on a register model against firmware.Adapter, plus one
# planted fault that the check must catch
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/fw-dev
mkdir -p "$out"
compile="gcc -DFW_NATIVE -O2 -std=c11 -Wall -Wextra -Werror"
if ! $compile -o "$out/firmware" fw/*.c fw/native/fake_hal.c; then
  echo "FAIL native build"
  exit 1
fi

passed=0
failed=0
run() {
  if timeout 600 python3 fw/native/harness.py "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

if $compile -o "$out/arithmetic" fw/native/arithmetic.c fw/wide.c fw/decision.c &&
   timeout 600 python3 fw/native/arithmetic.py "$out/arithmetic"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# instruction counts of the arithmetic on the rv32i simulator, which must fail with a corrupted adder
if timeout 600 python3 fw/native/count.py > "$out/count.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
cat "$out/count.log"
if timeout 600 python3 fw/native/count.py --corrupt > "$out/count-corrupt.log" 2>&1; then
  echo "FAIL corrupted simulator adder not caught"
  failed=$((failed + 1))
elif grep -q '^FAIL' "$out/count-corrupt.log"; then
  echo "PASS corrupted simulator adder caught: $(grep -m1 '^FAIL' "$out/count-corrupt.log" | cut -c6-90)"
  passed=$((passed + 1))
else
  echo "FAIL corrupted simulator run crashed"
  cat "$out/count-corrupt.log"
  failed=$((failed + 1))
fi

drops="--drop 0:1 --drop 9:3 --drop 30:1 --drop 55:4 --drop 80:2 --drop 83:6 --drop 100:1 --drop 102:1"
for seed in 1 2 3; do
  run "$out/firmware" --seed "$seed" --slots 200
  run "$out/firmware" --seed "$seed" --slots 200 --pair-check
done
run "$out/firmware" --seed 3 --slots 100 --aligner-given
run "$out/firmware" --seed 4 --slots 150 $drops
run "$out/firmware" --seed 5 --slots 150 $drops --pair-check
run "$out/firmware" --seed 1 --slots 60 --meter-loss 6 --meter-loss 30

# Planted faults, each in a copy of fw/ under build: the level match kept for one deferral too many, meter bins
# that only one bank saw kept, a meter or an array run left running by an aborted slot, a lost carry in the wide
# addition, and a square's cross products counted four times. Every run must fail.
planted() {
  local name=$1 file=$2 from=$3 to=$4
  shift 4
  local mutant="$out/mutant-$name"
  rm -rf "$mutant"
  cp -r fw "$mutant"
  sed -i "s/$from/$to/" "$mutant/$file"
  if cmp -s "fw/$file" "$mutant/$file" || ! $compile -o "$mutant/firmware" "$mutant"/*.c "$mutant/native/fake_hal.c" \
     || ! $compile -o "$mutant/arithmetic" "$mutant/native/arithmetic.c" "$mutant/wide.c" "$mutant/decision.c"; then
    echo "FAIL planted fault ($name) could not be built"
    failed=$((failed + 1))
  elif timeout 600 python3 "$@" > "$mutant/run.log" 2>&1; then
    echo "FAIL planted fault ($name) not caught"
    failed=$((failed + 1))
  elif grep -q '^FAIL' "$mutant/run.log"; then
    echo "PASS planted fault ($name) caught: $(grep -m1 '^  ' "$mutant/run.log" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "FAIL planted fault ($name) run crashed"
    cat "$mutant/run.log"
    failed=$((failed + 1))
  fi
}

planted deferral slot.c 's->deferred < DEFERRALS' 's->deferred <= DEFERRALS' \
  fw/native/harness.py "$out/mutant-deferral/firmware" --seed 3 --slots 200 --pair-check
planted bins decision.c 'if (!m->count\[0\]\[bin\] || !m->count\[1\]\[bin\])' \
  'if (!m->count[0][bin] \&\& !m->count[1][bin])' fw/native/harness.py "$out/mutant-bins/firmware" --seed 1 --slots 200
planted abort slot.c '    reg_write(REG_METER_CONTROL, METER_ABORT);' '    (void)0;' \
  fw/native/harness.py "$out/mutant-abort/firmware" --seed 1 --slots 60 --meter-loss 6 --meter-loss 30
planted array-abort slot.c '    reg_write(REG_COV_CONTROL, COV_ABORT);' '    (void)0;' \
  fw/native/harness.py "$out/mutant-array-abort/firmware" --seed 1 --slots 60 --meter-loss 6 --meter-loss 30
planted carry wide.c 'carry = (sum < x) | (out < sum);' 'carry = (sum < x);' \
  fw/native/arithmetic.py "$out/mutant-carry/arithmetic"
planted square wide.c 'factor <<= 1;' 'factor <<= 2;' fw/native/arithmetic.py "$out/mutant-square/arithmetic"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
