#!/usr/bin/env bash
# Some of the control processor tests on synthesized netlists of cpu_system, one netlist per program because the
# images are block RAM initial values
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/cpu
core=$(cd "${1:-$root/rtl/ctrl/cpu}" && pwd)
library=/usr/local/share/yosys/ecp5
out=$root/build/cpu/netlist
mkdir -p "$out"

for tool in riscv64-unknown-elf-gcc yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL tool $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
[ -s "$library/cells_sim.v" ] || { echo "FAIL no $library/cells_sim.v"; echo "0 passed, 1 failed"; exit 1; }
ls "$core"/*.sv > /dev/null 2>&1 || { echo "FAIL no core sources"; echo "0 passed, 1 failed"; exit 1; }

# netlist NAME SOURCE [YOSYS COMMANDS]: images, synthesis and simulator of one program, in the background
netlist() {
  local name=$1 source=$2 damage=${3:-}
  local directory=$out/$name
  rm -rf "$directory"
  mkdir -p "$directory"
  (
    cd "$directory" || exit 1
    if [ -f "$here/programs/$source.c" ]; then
      riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 -O2 -ffreestanding -nostdlib -mno-relax -Wl,--no-relax \
        -T "$here/link.ld" -o test.elf "$here/programs/$source.c" -lgcc
    else
      riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 -nostdlib -mno-relax -Wl,--no-relax -I"$here" \
        -T "$here/link.ld" -o test.elf "$here/programs/$source.S"
    fi || exit 1
    python3 "$here/image.py" test.elf . || exit 1
    yosys -q -l synth.log -p "
      read_slang -D SYNTHESIS $core/*.sv --top cpu_system -G IMEM_FILE=\"imem.hex\" -G DMEM_FILE=\"dmem.hex\"
      synth_ecp5 -top cpu_system -nowidelut
      $damage
      write_verilog -noattr netlist.v" || exit 1
    verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 -DNETLIST \
      --top-module cpu_tb -I"$library" "$root/tb/netlist/netlist_cells.sv" netlist.v "$library/cells_sim.v" \
      "$here/cpu_tb.sv" --Mdir obj -o sim || exit 1
  ) > "$directory/build.log" 2>&1 &
}

passed=0
failed=0

# run NAME pass|fail: a pass needs exit status 0 and the PASS line
run() {
  local name=$1 wanted=$2 result=fail
  if [ -x "$out/$name/obj/sim" ]; then
    (cd "$out/$name" && timeout 300 obj/sim +name="$name" +seed=7) > "$out/$name/run.log" 2>&1 \
      && grep -q "^PASS $name:" "$out/$name/run.log" && result=pass
  else
    echo "FAIL build $name, see $out/$name/build.log"
    failed=$((failed + 1))
    return
  fi
  if [ "$result" = "$wanted" ]; then
    if [ "$wanted" = pass ]; then echo "PASS $name"; else echo "PASS $name (failed as it must)"; fi
    passed=$((passed + 1))
  else
    if [ "$wanted" = pass ]; then echo "FAIL $name, see $out/$name/run.log"; else echo "FAIL $name passed but must fail"; fi
    failed=$((failed + 1))
  fi
}

# The negative netlist starts with every register file word at all ones, so x0 no longer reads zero.
netlist zero_register zero_register
netlist registers registers
netlist loads loads
netlist stores stores
wait
netlist sequences sequences
netlist bus bus
netlist branches branches
netlist compiled compiled
wait
netlist restart restart
netlist zero_register-ones zero_register \
  "select -assert-count 32 t:TRELLIS_DPR16X4; setparam -set INITVAL 64'hFFFFFFFFFFFFFFFF t:TRELLIS_DPR16X4"
wait

for name in zero_register registers loads stores sequences bus branches compiled restart; do
  run "$name" pass
done
run zero_register-ones fail

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
