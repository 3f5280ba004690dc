#!/bin/sh
# Out-of-context synthesis and placement of the interleaved meter on grade 8 (SPEED=7 for grade 7 into grade7-ooc)
# usage: tb/meter/ooc.sh [seed ...]   (OUT=dir takes the build elsewhere)
set -e
seeds=${*:-1 2}
speed=${SPEED:-8}
case "$speed" in 6|7|8) ;; *) echo "SPEED must be 6, 7 or 8" >&2; exit 1 ;; esac
run=ooc
[ "$speed" = 8 ] || run=grade$speed-ooc
out=${OUT:-build/meter}/$run
mkdir -p $out

sources="flow/ecp5_cells.sv rtl/common/sync2.sv rtl/actuator/mag_index.sv rtl/actuator/registered_multiplier.sv"
sources="$sources rtl/adapt/meter.sv"
yosys -q -l $out/yosys.log -p "read_slang $sources --top meter; synth_ecp5 -top meter -nowidelut -json $out/meter.json;
  tee -o $out/stat.txt stat"

# a third faster than the sample clock, and than the adaptation clock
printf "ctx.addClock('sample_clk', 123)\nctx.addClock('adapt_clk', 82)\n" > $out/clocks.py

jobs=""
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed $speed --out-of-context --json $out/meter.json \
    --pre-pack $out/clocks.py --seed $seed --report $out/report-$seed.json --log $out/nextpnr-$seed.log --quiet &
  jobs="$jobs $!"
done
failed=0
for job in $jobs; do
  wait $job || failed=1
done

# A log passes when it reports both clocks after routing and neither fails. The estimate that placement prints
# first does not count.
check() {
  routed=$(sed -n '/Routing complete/,$p' $1)
  echo "$routed" | grep -q "Max frequency for clock 'sample_clk'" \
    && echo "$routed" | grep -q "Max frequency for clock  *'adapt_clk'" && ! echo "$routed" | grep -q "FAIL at"
}

for seed in $seeds; do
  echo "seed $seed"
  grep -E "Max frequency|Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" \
    $out/nextpnr-$seed.log | tail -9
  check $out/nextpnr-$seed.log || { echo "seed $seed misses a clock or reports none"; failed=1; }
done

# the check must refuse a log with a failed clock and one without the figures, and accept a log whose estimate
# alone fails
first=$(echo $seeds | cut -d' ' -f1)
sed 's/(PASS at 123.00 MHz)/(FAIL at 123.00 MHz)/' $out/nextpnr-$first.log > $out/planted-fail.log
grep -v "Max frequency" $out/nextpnr-$first.log > $out/planted-missing.log
sed '1,/Routing complete/s/(PASS at 123.00 MHz)/(FAIL at 123.00 MHz)/' $out/nextpnr-$first.log > $out/planted-estimate.log
for planted in planted-fail planted-missing; do
  if check $out/$planted.log; then
    echo "BAD  $planted passed the check"
    failed=1
  else
    echo "ok   $planted refused"
  fi
done
if check $out/planted-estimate.log && grep -q "FAIL at" $out/planted-estimate.log; then
  echo "ok   planted-estimate accepted"
else
  echo "BAD  planted-estimate refused, or no estimate to plant"
  failed=1
fi
exit $failed
