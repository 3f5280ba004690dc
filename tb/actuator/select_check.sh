#!/bin/sh
# Synthesize one actuator and fail if a carry chain lies in front of a tap register or a table address
# usage: tb/actuator/select_check.sh   (RTL=dir takes the design from a copy)
set -e
rtl=${RTL:-rtl}
out=build/actuator/select
mkdir -p $out
rm -f $out/counts.txt

yosys -q -l $out/yosys.log -p "
  read_slang flow/ecp5_cells.sv $rtl/common/sync2_noreset.sv $rtl/actuator/mag_index.sv \
    $rtl/actuator/registered_multiplier.sv $rtl/actuator/actuator_branch.sv $rtl/actuator/actuator.sv --top actuator
  synth_ecp5 -top actuator
  select -set taps w:*lane.tap_i* w:*lane.tap_q* %u %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  tee -a $out/counts.txt select -count @taps
  tee -a $out/counts.txt select -count @taps %ci*:-TRELLIS_FF[Q] t:CCU2C %i
  tee -a $out/counts.txt select -count t:DP16KD
  tee -a $out/counts.txt select -count t:DP16KD %ci*:-TRELLIS_FF[Q] t:CCU2C %i
"

# tap flip-flops, carries before them, tables, carries before them
set -- $(sed -n 's/^\([0-9]*\) objects\.$/\1/p' $out/counts.txt)
echo "tap registers $1, carry cells before them $2, tables $3, carry cells before their addresses $4"
[ $# -eq 4 ] && [ "$1" -eq 256 ] && [ "$2" -eq 0 ] && [ "$3" -eq 16 ] && [ "$4" -eq 0 ] || { echo FAILED; exit 1; }
echo PASSED
