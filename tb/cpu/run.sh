#!/usr/bin/env bash
# Control processor tests: assembly programs on cpu_system, then the runs and planted faults that must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tb/cpu
core=$(cd "${1:-$root/rtl/ctrl/cpu}" && pwd)
out=$root/build/cpu/tb
mkdir -p "$out"

passed=0
failed=0

for tool in riscv64-unknown-elf-gcc verilator iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL tool $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
if ! ls "$core"/*.sv > /dev/null 2>&1; then
  echo "FAIL no core sources in ${1:-rtl/ctrl/cpu}"
  echo "0 passed, 1 failed"
  exit 1
fi

# verilate NAME DIRECTORY [OPTIONS]: build the testbench on the core sources in DIRECTORY, in the background
verilate() {
  local name=$1 directory=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 0.2; done
  rm -rf "$out/obj-$name"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY --top-module cpu_tb \
    "$@" -Mdir "$out/obj-$name" -o sim "$directory"/*.sv "$here/cpu_tb.sv" \
    > "$out/build-$name.log" 2>&1 &
}

# A failed build counts as a failure of its own, so a run that must fail never fails for want of a simulator
built() {
  [ -x "$out/obj-$1/sim" ] || [ -s "$out/$1.vvp" ] && return 0
  echo "FAIL build $1, see $out/build-$1.log"
  failed=$((failed + 1))
  return 1
}

# copy NAME FILE FROM TO: a copy of the core with one fault, FROM occurring exactly once in FILE
copy() {
  local name=$1 file=$2 from=$3 to=$4
  local copy=$out/plant-$name
  rm -rf "$copy" "$out/obj-plant-$name" "$out/plant-$name.vvp"
  mkdir -p "$copy"
  cp "$core"/*.sv "$copy"/
  python3 - "$copy/$file" "$from" "$to" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"planted fault not applicable: {old!r} occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
EOF
}

plant() {
  copy "$@" && verilate "plant-$1" "$out/plant-$1" "$counter"
}

# icarus NAME DIRECTORY: the same testbench in Icarus, four-state
icarus() {
  local name=$1 directory=$2
  rm -f "$out/$name.vvp"
  iverilog -g2012 "$counter" -o "$out/$name.vvp" "$directory"/*.sv "$here/cpu_tb.sv" \
    > "$out/build-$name.log" 2>&1
}

# program NAME SOURCE [DEFINES...]: assemble and link into NAME/imem.hex and NAME/dmem.hex
program() {
  local name=$1 source=$2
  shift 2
  mkdir -p "$out/$name"
  rm -f "$out/$name"/*.hex
  riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 -nostdlib -mno-relax -Wl,--no-relax -I"$here" \
    -T "$here/link.ld" "$@" -o "$out/$name/test.elf" "$here/programs/$source.S" > "$out/$name/build.log" 2>&1 \
    && python3 "$here/image.py" "$out/$name/test.elf" "$out/$name" >> "$out/$name/build.log" 2>&1
}

# compiled NAME SOURCE: the same for a C program at -O2, linked with libgcc
compiled() {
  local name=$1 source=$2
  mkdir -p "$out/$name"
  rm -f "$out/$name"/*.hex
  riscv64-unknown-elf-gcc -march=rv32i -mabi=ilp32 -O2 -ffreestanding -nostdlib -mno-relax -Wl,--no-relax -Wall \
    -Werror -T "$here/link.ld" -o "$out/$name/test.elf" "$here/programs/$source.c" -lgcc > "$out/$name/build.log" 2>&1 \
    && python3 "$here/image.py" "$out/$name/test.elf" "$out/$name" >> "$out/$name/build.log" 2>&1
}

# run LABEL PROGRAM pass|fail SIMULATOR [PLUSARGS...]: a pass needs exit status 0 and the PASS line
seed=0
run() {
  local label=$1 name=$2 wanted=$3 simulator=$4
  shift 4
  local log=$out/$name/$label.log result=fail
  seed=$((seed + 1))
  local command=("$out/obj-$simulator/sim")
  [ -s "$out/$simulator.vvp" ] && command=(vvp -n "$out/$simulator.vvp")
  if [ -s "$out/$name/imem.hex" ]; then
    (cd "$out/$name" && timeout 120 "${command[@]}" +name="$name" +seed=$seed "$@") > "$log" 2>&1 \
      && grep -q "^PASS $name:" "$log" && result=pass
  else
    echo "program did not build, see $out/$name/build.log" > "$log"
  fi
  if [ "$result" = "$wanted" ]; then
    if [ "$wanted" = pass ]; then echo "PASS $label"; else echo "PASS $label (failed as it must)"; fi
    passed=$((passed + 1))
  else
    if [ "$wanted" = pass ]; then echo "FAIL $label, see $log"; else echo "FAIL $label passed but must fail"; fi
    grep -m 3 "^error" "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# The wrap test presets the counter through its name inside the core, so only its build depends on that name.
counter=-DCOUNTER_PATH=dut.cycle_count
verilate core "$core"
wait
built core

# planted faults, built in the background while the tests run
(
verilate core-counter "$core" "$counter"
plant sra-logical rv32_core.sv "{instruction[30] && rs1_value[31], rs1_value}" "{1'b0, rs1_value}"
plant byte-unsigned rv32_core.sv "3'b000:  load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};" \
  "3'b000:  load_value = {24'b0, load_shifted[7:0]};"
plant branch-signed rv32_core.sv "^ !funct3[1], rs2_value[30:0]}" "^ 1'b0, rs2_value[30:0]}"
plant shift-field rv32_core.sv "opcode[5] ? rs2_value[4:0] : rs2" "rs2"
plant jalr-bit rv32_core.sv "{address_sum[31:1], 1'b0}" "address_sum"
plant target-align rv32_core.sv "jump_misaligned || branch_misaligned" "1'b0"
plant fetch-outside rv32_core.sv "pc[31:FETCH_ADDRESS_BITS] != '0;" "1'b0;"
plant link-misaligned rv32_core.sv "(is_jalr && address_sum[1])" "1'b0"
plant no-stall rv32_core.sv "stall  = data_valid && !data_fault && !data_ready;" "stall  = 1'b0;"
plant fence-illegal rv32_core.sv "|| is_fence || is_trap;" "|| is_trap;"
plant trap-cause rv32_core.sv "cause = CauseTrap;" "cause = CauseIllegal;"
plant zero-write rv32_core.sv "rd != 5'd0 && " ""
plant imem-writable cpu_system.sv "(in_imem && !" "(in_imem || !"
plant high-stuck cpu_system.sv "count_high <= cycle_count[63:32];" "count_high <= count_high;"
plant bus-address cpu_system.sv "_address[23:0];" "_address[23:0] & 24'hFFFFF7;"
plant byte-lane cpu_memory.sv "<= data_wdata[8*b +: 8];" "<= data_wdata[7:0];"
wait
) &

# instruction tests
tests=(alu_immediate alu_register upper jumps far_jumps branches far_branches loads stores sequences bus counter
       zero_register registers fence restart shadows control_flow hazards)
for test in "${tests[@]}"; do
  program "$test" "$test"
  run "$test" "$test" pass core
done
compiled compiled compiled
run compiled compiled pass core
run compiled-long-wait compiled pass core +wait_max=30
program counter-wrap counter_wrap
run bus-no-wait bus pass core +wait_max=0
run bus-long-wait bus pass core +wait_max=40
run sequences-long-wait sequences pass core +wait_max=25
run hazards-no-wait hazards pass core +wait_max=0
run hazards-long-wait hazards pass core +wait_max=25

# halts
halts=(ecall ebreak ecall_after_store
       illegal_zero illegal_ones illegal_compressed illegal_custom illegal_csr illegal_rdcycle illegal_mul illegal_amo
       illegal_shift_immediate illegal_funct7 illegal_load_width illegal_store_width illegal_branch illegal_jalr
       illegal_mret illegal_after_jump
       load_word_1 load_word_2 load_word_3 load_half_1 load_half_3 load_half_unsigned_1 load_zero_misaligned
       load_imem_misaligned load_bus_misaligned store_word_1 store_word_2 store_word_3 store_half_1 store_half_3
       store_bus_misaligned
       jalr_misaligned jalr_misaligned_odd jal_misaligned branch_misaligned
       load_imem_end load_gap load_dmem_end load_counter_end load_below_bus load_above_bus load_top
       store_dmem_end store_dmem_alias store_above_bus store_top store_counter
       load_counter_byte load_bus_byte store_bus_half
       store_imem_word store_imem_half store_imem_byte store_imem_zero
       fetch_imem_end fetch_dmem fetch_branch_far fetch_fall_through)
for halt in "${halts[@]}"; do
  program "halt-$halt" halt "-DCASE_$halt"
  run "halt-$halt" "halt-$halt" pass core
done

# link register of jumps to a misaligned target, and of JALR with only bit 0 set
links=(jal jal_backward jal_zero jalr jalr_sum jalr_same jalr_zero jalr_odd jalr_odd_same)
for link in "${links[@]}"; do
  program "link-$link" jump_link "-DCASE_$link"
  run "link-$link" "link-$link" pass core
done

# halts next to transfers and hazards, and at the end of the instruction memory
pipeline=(shadow_to_illegal shadow_to_ecall shadow_to_load_fault
          misaligned_jalr_reached misaligned_jal_reached misaligned_branch_reached beyond_reached beyond_jal
          load_to_misaligned_jalr load_to_beyond_jalr
          before_ecall load_before_illegal store_before_fault shift_before_ebreak jal_before_fault
          last_jal last_jalr last_branch branch_before_last last_not_taken last_ecall last_load last_store)
for case in "${pipeline[@]}"; do
  program "pipeline-$case" pipeline_halt "-DCASE_$case"
  run "pipeline-$case" "pipeline-$case" pass core
done

# runs that must fail: a wrong expected value, a corrupted bus read, a wrong halt pc, a skewed counter, a
# counter without its preset, a time-out, and a halt that the program did not announce
program wrong-expect wrong_expect
run wrong-expect wrong-expect fail core
run bus-corrupt-read bus fail core +corrupt_read=3
run halt-wrong-pc halt-ecall fail core +halt_pc_offset=4
run counter-skew counter fail core +stamp_skew=1
run time-out branches fail core +timeout=300
program halt-unannounced halt -DCASE_unannounced
run halt-unannounced halt-unannounced fail core

# four-state runs in Icarus, and a core whose halt cause has no reset
icarus icarus "$core"
copy cause-reset rv32_core.sv "      halt_cause     <= '0;" "" && icarus plant-cause-reset "$out/plant-cause-reset"
if built icarus; then
  for test in bus sequences compiled zero_register halt-ecall halt-load_word_1 restart; do
    run "icarus-$test" "$test" pass icarus
  done
  run icarus-counter-wrap counter-wrap pass icarus +counter_preset=00000007FFFFFE00
fi
built plant-cause-reset && run plant-cause-reset bus fail plant-cause-reset

wait
if built core-counter; then
  run counter-wrap counter-wrap pass core-counter +counter_preset=00000007FFFFFE00
  run counter-no-preset counter-wrap fail core-counter
fi

# catch NAME PROGRAM [PLUSARGS...]: the program must fail on the core with the planted fault NAME
catch() {
  local name=$1 test=$2
  shift 2
  built "plant-$name" && run "plant-$name" "$test" fail "plant-$name" "$@"
}
catch sra-logical alu_register
catch byte-unsigned loads
catch branch-signed branches
catch shift-field alu_register
catch jalr-bit jumps
catch target-align halt-jalr_misaligned
catch fetch-outside halt-fetch_imem_end
catch link-misaligned link-jalr
catch no-stall bus
catch fence-illegal fence
catch trap-cause halt-ecall
catch zero-write zero_register
catch imem-writable halt-store_imem_word
catch high-stuck counter-wrap +counter_preset=00000007FFFFFE00
catch bus-address bus
catch byte-lane stores

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
