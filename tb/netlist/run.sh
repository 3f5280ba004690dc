#!/bin/bash
# Smoke test of the synthesized netlist in the top-level testbench: tb/netlist/run.sh [--negative] [--json FILE] [seed]
set -u
cd "$(dirname "$0")/../.."

negative=0
json=""
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --negative) negative=1 ;;
    --json) shift; json=${1:?--json needs a file} ;;
    [0-9]*) seed=$1 ;;
    *) echo "usage: tb/netlist/run.sh [--negative] [--json FILE] [seed]" >&2; exit 2 ;;
  esac
  shift
done

. flow/fail.sh

out=build/signoff/netlist
[ $negative -eq 1 ] && out=build/signoff/netlist-negative
library=/usr/local/share/yosys/ecp5
mkdir -p "$out"
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
[ -s $library/cells_sim.v ] || fail "tools: no Yosys ECP5 simulation library $library/cells_sim.v"
start=$(date +%s)

# netlist, from the synthesis of the tree unless a JSON netlist is given
if [ -z "$json" ]; then
  OUT=$out flow/synth.sh > "$out/synth.out" 2>&1 || { tail -20 "$out/synth.out"; fail "synthesis: flow/synth.sh failed"; }
  json=$out/dpd_top.json
fi
[ -s "$json" ] || fail "netlist: no $json"
# The negative run clears the pass-through table of antenna 0 in the netlist, so its samples leave as zeros, and
# the processor's instruction memory, so its first instruction is illegal and it halts.
damage=""
if [ $negative -eq 1 ]; then
  table='c:antennas?0?.gmp.branch?0?.lane.gain_table.0.1'
  program='c:processor.memory.instruction_memory.0.*'
  for slice in $(seq 0 63); do
    damage="$damage setparam -set INITVAL_$(printf %02X $slice) 0 $table $program;"
  done
  damage="select -assert-count 1 $table; select -assert-count 8 $program; $damage"
fi
yosys -q -l "$out/write.log" -p "read_json $json; $damage rename dpd_top dpd_top_netlist; write_verilog -noattr $out/new.v" \
  > /dev/null 2>&1 || fail "netlist: yosys could not write $out/new.v"
cmp -s "$out/new.v" "$out/netlist.v" && rm "$out/new.v" || mv "$out/new.v" "$out/netlist.v"
echo "netlist $json written as $out/netlist.v in $(( $(date +%s) - start )) s"

# The smoke subset is the start of the actuator test: bring-up, pin-to-pin latency and pass-through on both
# antennas. The testbench's own time-out ends the run once they are done, so its timeout line is expected.
actuator_checks="host_id bring_up latency passthrough_latency_a0 passthrough_a0 passthrough_latency_a1 passthrough_a1"
stop_us=520

vectors=$out/vectors/$seed
python3 tb/top/vectors.py "$vectors" --seed "$seed" > "$out/vectors.log" 2>&1 || fail "vectors: tb/top/vectors.py failed"

# Our own netlist cells come before cells_sim.v, so its blackbox DP16KD is the duplicate that is dropped.
models="tb/top/tb_pkg.sv tb/top/link_source.sv tb/top/dac_receiver.sv tb/top/qspi_master.sv tb/top/converters.sv
  tb/top/tb_top.sv tb/top/tb_pa.cpp model/pa/pa_models.cpp"
# The build takes a long time, so it is kept while no input is newer.
# The netlist holds the pad output registers as TRELLIS_FF, and cells_sim.v declares OFS1P3DX itself, so our model
# of it stays out.
primitives=$(ls sim/ecp5/*.sv | grep -v '/OFS1P3DX.sv$')
sources="$models tb/netlist/netlist_cells.sv tb/netlist/dpd_top.sv $out/netlist.v $primitives $library/cells_sim.v"
if [ -x "$out/obj/Vtb" ] && [ -z "$(find $sources tb/top/*.svh -newer "$out/obj/Vtb")" ]; then
  echo "netlist testbench up to date"
else
  rm -rf "$out/obj"
  verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 3 \
    --top-module tb_top -Itb/top -Irtl/gen -I$library -CFLAGS -I$PWD/model/pa \
    $sources --Mdir "$out/obj" -o Vtb > "$out/build.log" 2>&1
fi
[ -x "$out/obj/Vtb" ] || { grep -m 20 "%Error" "$out/build.log"; fail "build: the netlist testbench did not build"; }
# cells_sim.v includes its flip-flop and I/O wrappers twice, which Verilator reports as duplicates of themselves.
# Apart from those, our DP16KD must be the only module declared twice.
duplicates=$(python3 - "$out/build.log" "$library" <<'PY'
import re, sys
text, library = open(sys.argv[1]).read(), sys.argv[2]
found = set()
for block in text.split("%Warning-MODDUP: ")[1:]:
    place = re.match(r"(\S+?):\d+:\d+: Duplicate declaration of module: '(\w+)'", block)
    original = re.search(r"(\S+?):\d+:\d+: \.\.\. Location of original declaration", block)
    if not place or not original:
        found.add("unparsed")
    elif not (place.group(1).startswith(library) and original.group(1).startswith(library)):
        found.add(f"{place.group(2)} ({original.group(1)} over {place.group(1)})")
print(" ".join(sorted(found)))
PY
)
[ "$duplicates" = "DP16KD (tb/netlist/netlist_cells.sv over $library/cells_sim.v)" ] ||
  fail "build: duplicate modules ${duplicates:-none}, where only our DP16KD should replace the library's blackbox"
echo "netlist testbench ready after $(( $(date +%s) - start )) s"

# smoke TEST US CHECK...: run TEST for US microseconds, count the named checks, and fail on any failing line
# other than the testbench's own time-out, which ends the run as expected
passed=0
failed=0
smoke() {
  local test=$1 run_us=$2 log=$out/$1.log
  shift 2
  local sim_start=$(date +%s)
  timeout "${NETLIST_TIMEOUT:-5400}" "$out/obj/Vtb" +test=$test +slots=1 +seed=$seed +vectors=$vectors \
    +run=$out/$test +timeout_us=$run_us > "$log" 2>&1
  [ $? -eq 124 ] && fail "time-out: the netlist simulation ran past ${NETLIST_TIMEOUT:-5400} s"
  grep -E "^(PASS|FAIL) " "$log"
  echo "netlist simulation of ${run_us} us took $(( $(date +%s) - sim_start )) s, total $(( $(date +%s) - start )) s"
  grep -qE "^[0-9]+ passed, [0-9]+ failed$" "$log" || fail "incomplete: no count line in $log"
  for check in "$@"; do
    if grep -q "^PASS $check:" "$log"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
  local unexpected=$(grep "^FAIL " "$log" | grep -v "^FAIL timeout:" | wc -l)
  grep -q "^FAIL timeout:" "$log" || unexpected=$((unexpected + 1))
  [ "$unexpected" -eq 0 ] || echo "FAIL netlist_$test: $unexpected failing line(s) other than the expected time-out"
  failed=$((failed + (unexpected > 0 ? 1 : 0)))
}

smoke actuator $stop_us $actuator_checks

# The processor's smoke run is the start of the closed-loop test: the host releases the processor, whose
# firmware is the netlist's own instruction memory, and reads CPU_STATUS. It is cut at 2 ms, before the first
# state dump is compared with the wrapper's idle table names.
smoke adapt 2000 pll_lock cpu_running

if [ $negative -eq 1 ]; then
  passed=0
  failed=0
  if grep -q "^FAIL passthrough_a0:" "$out/actuator.log" && grep -q "^PASS passthrough_a1:" "$out/actuator.log"; then
    echo "PASS negative_netlist: the cleared table failed passthrough_a0 and left antenna 1 passing"
    passed=$((passed + 1))
  else
    echo "FAIL negative_netlist: the cleared table of antenna 0 was not caught by passthrough_a0 alone"
    failed=$((failed + 1))
  fi
  if grep -q "^FAIL cpu_running:" "$out/adapt.log"; then
    echo "PASS negative_netlist_processor: the cleared instruction memory failed cpu_running"
    passed=$((passed + 1))
  else
    echo "FAIL negative_netlist_processor: the cleared instruction memory left cpu_running passing"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
