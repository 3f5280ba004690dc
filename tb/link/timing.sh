#!/bin/bash
# Place and route of one link alone on its real pins: tb/link/timing.sh rx|obs|tx SEED [SCLK_MHZ]
# nextpnr refuses --out-of-context with DELAYF and IOLOGIC, so the baseband receiver (rx_timing_top, bank 6), the
# observation receiver (obs_timing_top, bank 7) and the DAC transmitter (tx_timing_top, bank 3) keep their pins and
# clock tree. The forwarded clock of a receiver is constrained at twice the wanted link_sclk. For the transmitter
# the sample_clk to dac_sclk strobe path is checked against one VCO period, because nextpnr does not relate two PLL
# outputs and only reports its delay. SPEED=7 places on grade 7 into grade7-seedN beside the grade 8 runs.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

link=${1:?usage: tb/link/timing.sh rx|obs|tx SEED [SCLK_MHZ]}
seed=${2:?usage: tb/link/timing.sh rx|obs|tx SEED [SCLK_MHZ]}
sclk=${3:-164}
case $link in rx|obs|tx) ;; *) echo "unknown link $link" >&2; exit 1 ;; esac
top=${link}_timing_top
speed=${SPEED:-8}
case "$speed" in 6|7|8) ;; *) echo "SPEED must be 6, 7 or 8" >&2; exit 1 ;; esac
run=seed$seed
[ "$speed" = 8 ] || run=grade$speed-seed$seed
out=${OUT:-build/link/${link}_timing}/$run
mkdir -p "$out"

if [ ! -s "$out/../$top.json" ] || [ -n "$(find rtl/link rtl/common rtl/top/clock_reset.sv rtl/top/frame_phase_copy.sv tb/link/$top.sv \
    tb/link/receiver_timing.sv -newer "$out/../$top.json")" ]; then
  # Seeds started side by side may each synthesize, so the netlist is renamed into place whole and never read
  # half written.
  yosys -q -l "$out/../synth.log" -p "
    read_slang -D SYNTHESIS flow/ecp5_cells.sv rtl/common/*.sv rtl/link/*.sv rtl/top/clock_reset.sv rtl/top/frame_phase_copy.sv \
      tb/link/receiver_timing.sv tb/link/$top.sv --top $top
    synth_ecp5 -top $top -nowidelut -json $out/../$top.json.$$
    tee -q -o $out/../synth_stat.txt stat
  "
  mv -f "$out/../$top.json.$$" "$out/../$top.json"
fi

# Pins and I/O standards come from the top-level LPF, bank 4 outputs carry the folded status
eclk=$(python3 -c "print($sclk * 2)")
python3 - "$link" "$eclk" constraints/dpd_top.lpf > "$out/pins.lpf" <<'PY'
import re, sys
link, eclk, source = sys.argv[1:]
status = ["spi_sclk", "spi_mosi", "spi_dac_cs_n", "spi_adc_cs_n", "dac_reset_n", "adc_reset_n", "pa_en[0]", "pa_en[1]"]
ports = {"rx": r"bb_clk_p|bb_train_req|bb_d_p\[\d+\]", "obs": r"obs_clk_p|obs_d_p\[\d+\]",
         "tx": r"dac_clk_p|dac_d_p\[\d+\]"}[link]
clock = {"rx": "bb_clk_p", "obs": "obs_clk_p"}.get(link)
keep = re.compile(rf'"(ref_clk|rst_n|qspi_io\[\d+\]|{ports})"')
for line in open(source):
    match = re.search(r'"([^"]+)"', line)
    if not match:
        continue
    name = match.group(1)
    if line.startswith("FREQUENCY PORT") and name == clock:
        print(f'FREQUENCY PORT "{clock}" {eclk} MHz;')
    elif keep.search(line):
        print(line.rstrip())
    elif name in status:
        print(line.rstrip().replace(f'"{name}"', f'"status[{status.index(name)}]"'))
PY

nextpnr-ecp5 --85k --package CABGA756 --speed "$speed" --json "$out/../$top.json" --lpf "$out/pins.lpf" \
  --placer static --seed "$seed" --report "$out/report.json" --detailed-timing-report --log "$out/pnr.log" > /dev/null 2>&1 || true

status=0
python3 flow/timing_summary.py --no-expected "$out" || status=1

# The strobe and the write start are launched one VCO period (1.356 ns) before the dac_sclk edge that must take
# them. nextpnr reports the arrival of each net sink in the detailed timing report, without clock insertion delay.
if [ "$link" = tx ]; then
  python3 - "$out/report.json" <<'PY' || status=1
import json, sys
launch = ("dac_link.strobe_TRELLIS_FF_Q", "dac_link.strobe_writing_TRELLIS_FF_Q")
found = []
for net in json.load(open(sys.argv[1])).get("detailed_net_timings", []):
    if net["driver"] in launch:
        for sink in net["endpoints"]:
            if "dac_sclk" in sink["event"]:
                found.append((net["driver"], sink["cell"], sink["delay"][1]))
if len(found) != 2:
    print(f"FAIL expected two strobe paths into dac_sclk, found {len(found)}")
    sys.exit(1)
for driver, sink, delay in found:
    verdict = "within" if delay <= 1.356 else "FAIL, more than"
    print(f"strobe path {driver} -> {sink}: {delay:.3f} ns, {verdict} one VCO period (1.356 ns)")
sys.exit(0 if all(delay <= 1.356 for *_, delay in found) else 1)
PY
fi
exit $status
