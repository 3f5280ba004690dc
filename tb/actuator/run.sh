#!/bin/sh
# Build the actuator unit testbenches with Verilator and run every case
# usage: tb/actuator/run.sh [case ...]   (RTL=dir takes the design from a copy, TAG names the build folder)
# Cases are named in tests/cases/actuator_cases.json; model and model-random take
# their stream, tables and coefficients from python3 -m dpd.vectors.
set -e
out=build/actuator/sim${TAG:+-$TAG}
rtl=${RTL:-rtl}
cases=${*:-permuted crossed shared deepest model model-random}
psi=rtl/gen/psi_rom.hex
mkdir -p $out

# design lint; a lint failure fails the run but the testbenches still run
status=0
actuator="$rtl/common/sync2_noreset.sv $rtl/actuator/mag_index.sv $rtl/actuator/registered_multiplier.sv
  $rtl/actuator/actuator_branch.sv $rtl/actuator/actuator.sv sim/ecp5/MULT18X18D.sv"
verilator --lint-only -Wall --timescale 1ps/1ps --top-module actuator flow/lint.vlt $actuator || { status=1; echo "lint: actuator FAILED"; }
verilator --lint-only -Wall --top-module table_generator -GPSI_FILE="\"$psi\"" $rtl/actuator/table_generator.sv \
  || { status=1; echo "lint: table_generator FAILED"; }
flags="--binary --timing --timescale 1ps/1ps -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT -O2"

verilator $flags --top-module actuator_tb \
  -Mdir $out/actuator_obj -o actuator_tb \
  $actuator tb/actuator/actuator_tb.sv > $out/build-actuator.log
verilator $flags --top-module table_generator_tb \
  -Mdir $out/generator_obj -o table_generator_tb -GPSI_FILE="\"$psi\"" \
  $rtl/actuator/table_generator.sv tb/actuator/table_generator_tb.sv > $out/build-generator.log

for name in $cases; do
  folder=build/actuator/cases${TAG:+-$TAG}/$name
  case $name in
    model)        vectors="--seed 1" ;;
    model-random) vectors="--seed 2 --random-layout" ;;
    *)            vectors= ;;
  esac
  if [ -n "$vectors" ]; then
    for part in actuator tablegen; do
      (cd model && python3 -m dpd.vectors ../$folder/vectors --case $part --samples 16384 $vectors) > /dev/null
    done
    python3 tb/actuator/make_case.py --cases tests/cases/actuator_cases.json --name permuted \
      --out $folder --vectors $folder/vectors $BREAK
  else
    python3 tb/actuator/make_case.py --cases tests/cases/actuator_cases.json --name $name --out $folder $BREAK
  fi
  $out/actuator_obj/actuator_tb +case=$folder > $out/$name-actuator.log 2>&1 || status=1
  $out/generator_obj/table_generator_tb +case=$folder > $out/$name-generator.log 2>&1 || status=1
  grep -hE "^check|PASSED|FAILED" $out/$name-actuator.log $out/$name-generator.log | sed "s/^/$name: /"
done
# four-state pass of the first case with Icarus, where an unknown output counts as a mismatch
first=$(echo $cases | cut -d' ' -f1)
folder=build/actuator/cases${TAG:+-$TAG}/$first
iverilog -g2012 -o $out/actuator_tb.vvp $actuator tb/actuator/actuator_tb.sv 2> $out/icarus-build.log \
  || { status=1; cat $out/icarus-build.log; }
iverilog -g2012 -o $out/table_generator_tb.vvp $rtl/actuator/table_generator.sv tb/actuator/table_generator_tb.sv \
  2>> $out/icarus-build.log || { status=1; cat $out/icarus-build.log; }
vvp -n $out/actuator_tb.vvp +case=$folder > $out/$first-actuator-icarus.log 2>&1 || status=1
vvp -n $out/table_generator_tb.vvp +case=$folder > $out/$first-generator-icarus.log 2>&1 || status=1
grep -hE "^check|PASSED|FAILED" $out/$first-actuator-icarus.log $out/$first-generator-icarus.log \
  | sed "s/^/$first (icarus): /"

exit $status
