#!/bin/sh
# Builds the link testbenches with Verilator and runs every case plain (must pass) and mutated (must fail)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/link/tb}
mkdir -p "$build"
cd "$build" || exit 1

models="$root/sim/ecp5/*.sv"
common="$root/rtl/common/*.sv"
flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -I$root/tb/link"

verilator $flags -o rx12 --Mdir rx12 --top-module tb_link_rx \
  $root/tb/link/tb_link_rx.sv $root/tb/link/lane_delay.sv $root/rtl/link/*.sv $root/rtl/top/clock_reset.sv $root/rtl/top/frame_phase_copy.sv $common $models > rx12.build 2>&1 || exit 1
verilator $flags -o rx6 --Mdir rx6 --top-module tb_link_rx -GLANES=6 \
  $root/tb/link/tb_link_rx.sv $root/tb/link/lane_delay.sv $root/rtl/link/*.sv $root/rtl/top/clock_reset.sv $root/rtl/top/frame_phase_copy.sv $common $models > rx6.build 2>&1 || exit 1
verilator $flags -o rxfree --Mdir rxfree --top-module tb_link_rx -GPHASE_CHECK=0 \
  $root/tb/link/tb_link_rx.sv $root/tb/link/lane_delay.sv $root/rtl/link/*.sv $root/rtl/top/clock_reset.sv $root/rtl/top/frame_phase_copy.sv $common $models > rxfree.build 2>&1 || exit 1
verilator $flags -o tx --Mdir tx --top-module tb_link_tx \
  $root/tb/link/tb_link_tx.sv $root/rtl/link/link_tx.sv $root/rtl/link/async_fifo.sv \
  $root/rtl/top/clock_reset.sv $root/rtl/top/frame_phase_copy.sv $common $models > tx.build 2>&1 || exit 1
verilator $flags -o models --Mdir models --top-module tb_ecp5_models \
  $root/tb/link/tb_ecp5_models.sv $models > models.build 2>&1 || exit 1
iverilog -g2012 -o models.vvp $root/tb/link/tb_ecp5_models.sv $models > models_icarus.build 2>&1 || exit 1

# One line per run: binary, case name, wanted outcome, command. With the argument deskew only the lane skew
# cases run, on 40 and 20 random seeds and without their mutants.
mode=${1:-all}
rm -f cases
add() {
  case "$mode $2 $3" in
    all\ *|deskew\ skew*\ pass) echo "$*" >> cases ;;
  esac
}

for test in align resets gap slip slipearly stuck frameslip training margin depth bringup late untimed window; do
  add rx12 $test pass rx12/rx12 +test=$test
  add rx12 $test fail rx12/rx12 +test=$test +mutate
done
# the largest frame offset puts the most words in the FIFO
for test in slipearly window; do
  add rx12 ${test}3 pass rx12/rx12 +test=$test +frames=3
  add rx12 ${test}3 fail rx12/rx12 +test=$test +frames=3 +mutate
done
for test in align slip slipearly; do
  add rx6 $test pass rx6/rx6 +test=$test
  add rx6 $test fail rx6/rx6 +test=$test +mutate
done
# Lane skews under half a frame must align with correct data, and a spread over it must fail alignment
if [ "$mode" = deskew ]; then
  seeds=$(seq 1 40)
  seeds_rx6=$(seq 1 20)
else
  seeds="1 2 3 4"
  seeds_rx6="1 2"
fi
skews="+skews=$root/tests/cases/link_skews.txt"
for want in pass fail; do
  mutate=$([ $want = fail ] && echo +mutate)
  add rx12 skewreport $want rx12/rx12 +test=skewset $skews +skew_set=report $mutate
  add rx12 skeweven $want rx12/rx12 +test=skeweven $mutate
  add rx12 skewlone76 $want rx12/rx12 +test=skewlone +late=7.6 $mutate
  add rx12 skewlone79 $want rx12/rx12 +test=skewlone +late=7.9 $mutate
  add rx12 skewover $want rx12/rx12 +test=skewover $mutate
  for seed in $seeds; do
    add rx12 skewrand$seed $want rx12/rx12 +test=skewrandom +seed=$seed $mutate
  done
  add rx6 skeweven $want rx6/rx6 +test=skeweven $mutate
  add rx6 skewover $want rx6/rx6 +test=skewover $mutate
  for seed in $seeds_rx6; do
    add rx6 skewrand$seed $want rx6/rx6 +test=skewrandom +seed=$seed $mutate
  done
  for lane in 6 3 2; do
    add rx12 skewlane$lane $want rx12/rx12 +test=skewset $skews +skew_set=late$lane +eye=clean $mutate
  done
  add rx12 skewmixlate10 $want rx12/rx12 +test=skewset $skews +skew_set=mixlate10limit +eye=narrow +late_eye=clean \
    $mutate
  add rx12 skewmixlate9 $want rx12/rx12 +test=skewset $skews +skew_set=mixlate9limit +eye=clean +late_eye=narrow \
    $mutate
  # One lane 16,230 ps after the others, whose skew steps over a unit interval one tap at a time. The late lane's
  # eye lies 1.84 taps after the others', so how their runs round depends on where the eyes fall between taps,
  # which a 25 ps step never changes. The sweep therefore runs again off the tap grid: clean eyes 12 ps off (as in
  # the set late2), where runs cut by the end of the scan rounded to equal centres, and narrow eyes 20 ps off,
  # where two whole eyes in the scan rounded to different lengths and lanes were sampled nine bits apart. The
  # deskew mode runs all 82 steps of each in six interleaved runs per receiver. CI runs a few steps of the grid
  # sweeps and the off-grid steps that failed before the receiver took the run middles in half taps.
  limit="+test=skewlimit +limit_skew=16230"
  # The same sweep at the stated skew limit (the default +limit_skew) with the late lane's eye unlike the others'.
  # A run cut by the end of the scan is placed by its one real edge, so eyes of different width move the run
  # middles apart and the order between the two deskew starts has less margin than with equal eyes. The deskew
  # mode runs every step on the tap grid and 12 ps off it. CI runs the steps that fail first as the late lane
  # moves out past the limit.
  mixed="+test=skewlimit"
  off="+base_offset=12"
  if [ "$mode" = deskew ]; then
    for first in 0 1 2 3 4 5; do
      steps="+first_step=$first +stride=6"
      for binary in rx12 rx6; do
        add $binary skewclean$first $want $binary/$binary $limit +eye=clean $steps
        add $binary skewnarrow$first $want $binary/$binary $limit +eye=narrow $steps
        add $binary skewshift$first $want $binary/$binary $limit +eye=clean +base_offset=12 $steps
        add $binary skewnarrowshift$first $want $binary/$binary $limit +eye=narrow +base_offset=20 $steps
        add $binary skewmixnarrow$first $want $binary/$binary $mixed +eye=clean +late_eye=narrow $steps
        add $binary skewmixclean$first $want $binary/$binary $mixed +eye=narrow +late_eye=clean $steps
        add $binary skewmixmiddle$first $want $binary/$binary $mixed +eye=clean +late_eye=middle $steps
        add $binary skewmixnarrowshift$first $want $binary/$binary $mixed +eye=clean +late_eye=narrow $off $steps
        add $binary skewmixcleanshift$first $want $binary/$binary $mixed +eye=narrow +late_eye=clean $off $steps
        add $binary skewmixmiddleshift$first $want $binary/$binary $mixed +eye=clean +late_eye=middle $off $steps
      done
    done
  else
    add rx12 skewclean $want rx12/rx12 $limit +eye=clean +first_step=4 +stride=13 $mutate
    add rx12 skewnarrow $want rx12/rx12 $limit +eye=narrow +first_step=10 +stride=13 $mutate
    add rx12 skewshift $want rx12/rx12 $limit +eye=clean +base_offset=12 +first_step=8 +last_step=16 +stride=2 $mutate
    add rx12 skewnarrowshift $want rx12/rx12 $limit +eye=narrow +base_offset=20 +first_step=17 +last_step=20 $mutate
    add rx6 skewclean $want rx6/rx6 $limit +eye=clean +first_step=8 +stride=25 $mutate
    add rx6 skewnarrow $want rx6/rx6 $limit +eye=narrow +first_step=21 +stride=25 $mutate
    add rx6 skewshift $want rx6/rx6 $limit +eye=clean +base_offset=12 +first_step=10 +last_step=14 +stride=4 $mutate
    add rx12 skewmixnarrow $want rx12/rx12 $mixed +eye=clean +late_eye=narrow +first_step=15 +last_step=18 $mutate
    add rx12 skewmixclean $want rx12/rx12 $mixed +eye=narrow +late_eye=clean +first_step=23 +last_step=26 $mutate
    add rx12 skewmixmiddle $want rx12/rx12 $mixed +eye=clean +late_eye=middle $off +first_step=15 +last_step=18 $mutate
    add rx6 skewmixnarrow $want rx6/rx6 $mixed +eye=clean +late_eye=narrow $off +first_step=15 +last_step=18 $mutate
  fi
done

# Over the stated skew limit with unlike eyes the order between the two deskew starts can be taken the wrong way,
# and one lane then lands a frame apart from the others or the link never aligns. These cases show that fault
# and must fail.
over="+test=skewlimit +limit_skew=16230"
add rx12 skewovernarrow fail rx12/rx12 $over +eye=clean +late_eye=narrow +first_step=13 +last_step=13
add rx12 skewoverclean fail rx12/rx12 $over +eye=narrow +late_eye=clean +first_step=24 +last_step=24
add rx12 skewovermiddle fail rx12/rx12 $over +eye=clean +late_eye=middle +first_step=10 +last_step=10
add rx6 skewovernarrow fail rx6/rx6 $over +eye=clean +late_eye=narrow +first_step=9 +last_step=9
add rx12 skewovermixlate10 fail rx12/rx12 +test=skewset $skews +skew_set=mixlate10 +eye=narrow +late_eye=clean
add rx12 skewovermixlate9 fail rx12/rx12 +test=skewset $skews +skew_set=mixlate9 +eye=clean +late_eye=narrow

add rxfree ppm pass rxfree/rxfree +test=ppm
add rxfree ppm fail rxfree/rxfree +test=ppm +mutate

for test in align resets strobe request mute; do
  add tx $test pass tx/tx +test=$test
  add tx $test fail tx/tx +test=$test +mutate
done

add models verilator pass models/models
add models verilator fail models/models +mutate
add models icarus    pass vvp models.vvp
add models icarus    fail vvp models.vvp +mutate

# A run passes with a PASS line and fails with an ERROR or FAIL line and no PASS. A run that times out or crashes
# has neither and matches no wanted outcome, so a planted fault that crashes the testbench is not counted as caught.
rm -f ./*.log
xargs -P "${JOBS:-4}" -L 1 sh -c 'log="$0.$1.$2.log"; shift 2; timeout 300 "$@" > "$log" 2>&1' < cases

status=0
while read -r binary test want command; do
  log="$binary.$test.$want.log"
  if grep -q "^PASS" "$log"; then got=pass
  elif grep -q "ERROR\|^FAIL\|%Error" "$log" && ! grep -q "Segmentation fault" "$log"; then got=fail
  else got=crash
  fi
  printf '%-8s %-10s %-5s %s\n' "$binary" "$test" "$want" "$got"
  [ "$got" = "$want" ] || status=1
done < cases

exit $status
