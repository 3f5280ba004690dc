#!/bin/sh
# Out-of-context synthesis and placement of one actuator or the table generator
# usage: tb/actuator/ooc.sh actuator|table_generator [seed ...]
# OUT=dir takes the build elsewhere, PLACER=name picks the placer, and PRE_PLACE=flow/floorplan.py applies the
# floorplan and checks the placement against it. SPEED=7 places on grade 7 into grade7-ooc-TOP (grade 8 is the
# default).
set -e
top=$1
shift
seeds=${*:-1 2 3}
speed=${SPEED:-8}
case "$speed" in 6|7|8) ;; *) echo "SPEED must be 6, 7 or 8" >&2; exit 1 ;; esac
run=ooc-$top
[ "$speed" = 8 ] || run=grade$speed-ooc-$top
out=${OUT:-build/actuator}/$run
mkdir -p $out

case $top in
  actuator)
    sources="flow/ecp5_cells.sv rtl/common/sync2_noreset.sv rtl/actuator/mag_index.sv rtl/actuator/registered_multiplier.sv \
      rtl/actuator/actuator_branch.sv rtl/actuator/actuator.sv"
    clocks="ctx.addClock('clk', 123)\nctx.addClock('table_clk', 82)" ;;
  table_generator)
    sources="rtl/actuator/table_generator.sv"
    clocks="ctx.addClock('clk', 82)" ;;
  *)
    echo "unknown top $top" >&2
    exit 2 ;;
esac

yosys -q -l $out/yosys.log -p "read_slang $sources --top $top; synth_ecp5 -top $top -json $out/$top.json; tee -o $out/stat.txt stat"
printf "$clocks\n" > $out/clocks.py

jobs=""
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed $speed --out-of-context \
    --json $out/$top.json --pre-pack $out/clocks.py ${PLACER:+--placer $PLACER} ${PRE_PLACE:+--pre-place $PRE_PLACE} \
    --seed $seed \
    --report $out/report-$seed.json --write $out/routed-$seed.json --log $out/nextpnr-$seed.log --quiet &
  jobs="$jobs $!"
done
# every seed is waited for, and any failed seed fails the script after the summary
failed=0
for job in $jobs; do
  wait $job || failed=1
done

for seed in $seeds; do
  echo "seed $seed"
  grep -E "Max frequency|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW):" $out/nextpnr-$seed.log | tail -8
  grep -q "Max frequency" $out/nextpnr-$seed.log || { echo "seed $seed reports no Fmax"; failed=1; }
  if [ -n "$PRE_PLACE" ]; then
    python3 flow/floorplan.py $out/routed-$seed.json || failed=1
  fi
done
exit $failed
