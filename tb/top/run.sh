#!/bin/sh
# Top-level testbench: ./tb/top/run.sh {short|long|coverage|negative} [seed] [test name pattern]
set -u
cd "$(dirname "$0")/../.."
mode=${1:-short}
seed=${2:-1}
only=${3:-.}
case "$mode" in
  short|long|coverage|negative) ;;
  *) echo "usage: tb/top/run.sh {short|long|coverage|negative} [seed] [test pattern]" >&2; exit 2 ;;
esac

build=${TB_BUILD:-build/tb}
vectors=$build/vectors/$seed
runs=$build/$mode-$seed
jobs=${TB_JOBS:-3}
mkdir -p "$build" "$runs"
rm -f "$runs"/*.log "$runs"/*.hex "$runs"/*.dat "$runs"/*/coverage.dat

# vectors from the bit-exact model
python3 tb/top/vectors.py "$vectors" --seed "$seed" > "$runs/vectors.log" 2>&1 || {
  cat "$runs/vectors.log"; echo "FAIL vectors: tb/top/vectors.py failed"; echo "0 passed, 1 failed"; exit 1; }

# Verilator builds: the models on their own, then dpd_top
# -O2 instead of Verilator's default -Os: the adapt run simulates 2 ms in 64 s instead of 102 s on this machine
flags="--binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 3
  -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2 --top-module tb_top -Itb/top -Irtl/gen -CFLAGS -I$PWD/model/pa"
models="tb/top/tb_pkg.sv tb/top/link_source.sv tb/top/dac_receiver.sv tb/top/qspi_master.sv tb/top/converters.sv
  tb/top/tb_top.sv tb/top/tb_pa.cpp model/pa/pa_models.cpp"
rtl="$(find rtl -name '*.sv' | sort) $(ls sim/ecp5/*.sv)"
coverage=""
[ "$mode" = coverage ] && coverage="--coverage-line"
objects=obj_$mode
[ "$mode" = negative ] && objects=obj_short

rm -f $build/loopback/Vtb $build/$objects/Vtb
verilator $flags -DLOOPBACK $models --Mdir $build/loopback -o Vtb > "$runs/build_loopback.log" 2>&1
verilator $flags $coverage $models $rtl ${TB_SOURCES:-} --Mdir $build/$objects -o Vtb > "$runs/build.log" 2>&1
for target in loopback $objects; do
  if [ ! -x $build/$target/Vtb ]; then
    grep -m 20 "%Error" "$runs"/build*.log
    echo "FAIL build: $target did not build"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# tests: one simulation per line of the list, a few at a time
list=${TB_LIST:-tests/cases/tb_$mode.list}
[ "$mode" = coverage ] && list=${TB_LIST:-tests/cases/tb_coverage.list}
grep -v '^#' "$list" | grep -v '^$' | grep -E "^($only)" | while read -r name options; do
  binary=$build/$objects/Vtb
  if [ "$mode" = negative ]; then
    set -- $options
    options="+corrupt=$1 $(grep -E "^$name " "${TB_OPTIONS:-tests/cases/tb_short.list}" | cut -d' ' -f2-)"
  fi
  [ "$name" = loopback ] && binary=$build/loopback/Vtb
  mkdir -p "$runs/$name"
  extra=""
  [ "$mode" = coverage ] && extra="+verilator+coverage+file+$runs/$name/coverage.dat"
  echo "$binary +test=$name +seed=$seed +vectors=$vectors +run=$runs/$name $options $extra > $runs/$name.log 2>&1"
done > "$runs/commands"
start=$(date +%s)
xargs -P "$jobs" -I{} sh -c '{}' < "$runs/commands"

# model checks of the dumped captures
for folder in "$runs"/*/; do
  ls "$folder"*_x.hex > /dev/null 2>&1 || continue
  corrupt=""
  [ "$mode" = negative ] && corrupt=--corrupt
  python3 tb/top/check_capture.py "$folder" "$vectors" $corrupt > "${folder%/}.check.log" 2>&1
done

# DAC words dumped with the tables of their active bank: the words must be the bit-exact output of those tables,
# and a check with a moved table must fail
for folder in "$runs"/*/; do
  ls "$folder"dac_*.txt > /dev/null 2>&1 || continue
  python3 tb/top/check_dac.py "$folder" "$vectors" > "${folder%/}.dac.log" 2>&1
  if [ "$mode" != negative ]; then
    if python3 tb/top/check_dac.py "$folder" "$vectors" --corrupt > "${folder%/}.dac-corrupt.txt" 2>&1; then
      echo "FAIL dac_check_negative: the check passed with a moved table" >> "${folder%/}.dac.log"
    else
      echo "PASS dac_check_negative: the check fails with a moved table" >> "${folder%/}.dac.log"
    fi
  fi
done

# closed-loop runs: the model replays every RTL capture and must reach the same state after each slot, and a
# replay with one expected coefficient moved must fail
for folder in "$runs"/*/; do
  [ -f "$folder/loop_events.txt" ] || continue
  corrupt=""
  [ "$mode" = negative ] && corrupt=--corrupt
  python3 tb/top/check_loop.py "$folder" $corrupt > "${folder%/}.loop.log" 2>&1
  if [ "$mode" != negative ]; then
    if python3 tb/top/check_loop.py "$folder" --corrupt > "${folder%/}.loop-corrupt.txt" 2>&1; then
      echo "FAIL loop_check_negative: the replay passed with a moved coefficient" >> "${folder%/}.loop.log"
    else
      echo "PASS loop_check_negative: the replay fails with a moved coefficient" >> "${folder%/}.loop.log"
    fi
  fi
done

# tally: a log without its final count line is a crash and counts as a failure
pass=0
fail=0
for log in "$runs"/*.log; do
  # by file name only: a build folder given as an absolute path (TB_BUILD=/var/cache/.../build-long) holds "/build"
  case "$(basename "$log")" in build*.log|vectors.log|coverage.log|line_coverage.log) continue ;; esac
  grep -E '^(PASS|FAIL) ' "$log" | sed "s|^|$(basename "$log" .log): |"
  p=$(grep -c '^PASS ' "$log")
  f=$(grep -c '^FAIL ' "$log")
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "$(basename "$log" .log): FAIL incomplete: no final count line (crash or time-out)"
    f=$((f + 1))
  fi
  pass=$((pass + p))
  fail=$((fail + f))
done
if [ $((pass + fail)) -eq 0 ]; then
  echo "FAIL no_results: no test log with checks in $runs"
  fail=1
fi
echo "simulation wall time $(( $(date +%s) - start )) s, logs in $runs"

# negative runs: each listed check must have failed on its bad input
if [ "$mode" = negative ]; then
  pass=0
  fail=0
  grep -v '^#' "$list" | grep -v '^$' | grep -E "^($only)" > "$runs/negative_rows"
  while read -r name corruptions targets; do
    missing=""
    for target in $(echo "$targets" | tr '|' ' '); do
      cat "$runs/$name.log" "$runs/$name.check.log" "$runs/$name.loop.log" 2>/dev/null | grep -q "^FAIL $target:" ||
        missing="$missing $target"
    done
    if [ -z "$missing" ]; then
      echo "PASS negative_$name: $corruptions made every targeted check fail ($(echo "$targets" | tr '|' ' '))"
      pass=$((pass + 1))
    else
      echo "FAIL negative_$name: $corruptions left these checks passing:$missing"
      fail=$((fail + 1))
    fi
  done < "$runs/negative_rows"
fi

if [ "$mode" = coverage ]; then
  verilator_coverage --write-info "$runs/coverage.info" "$runs"/*/coverage.dat > "$runs/coverage.log" 2>&1
  python3 tb/top/line_coverage.py "$runs/coverage.info" rtl/ --exceptions tests/cases/coverage_exceptions.tsv \
    > "$runs/line_coverage.log" 2>&1
  grep -E '^(PASS|FAIL) ' "$runs/line_coverage.log"
  if grep -q '^PASS ' "$runs/line_coverage.log"; then pass=$((pass + 1)); else fail=$((fail + 1)); fi
fi

echo "$pass passed, $fail failed"
[ "$fail" -eq 0 ]
