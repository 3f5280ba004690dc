# Top-level testbench, short and negative runs

These runs bring the pin-level testbench (tb/top) up against dpd_top as the RTL landed, with
`tb/top/run.sh short 1`, `tb/top/run.sh coverage 1` and `tb/top/run.sh negative 1`, three simulations at a time
on the shared machine. The last full short run was at commit 43cdd97 and took 3 min 43 s including the 40 s
build. The link-fault and capture tests were run again at commit eed14dd, after the y capture buffer was banked.

## Results

| Test | Checks | Failed | Figures |
|---|---|---|---|
| loopback | 6 | 0 | both antennas word for word |
| actuator | 39 | 0 | latency 453.873 ns (42 samples), three swaps on one sample, 878 words per window equal to the model |
| resets | 54 | 1 | latency identical after each domain reset and a DAC retrain; ctrl_reset_edge fails |
| link_faults | 19 | 4 | gap: DAC muted 227 ns, pa_en low 82 ns, back after 200.6 µs with no host access |
| drift | 8 | 0 | ±600 ps wander: 13,781 words equal; 100 ppm: frame-phase alarm after 41.5 µs |
| capture | 6 + 3 | 0 | COV_CYCLES 786,849 (12.82 ms), all 960 results equal the model at -20 dBFS RMS |
| coverage | 1 | 0 | 1,788 of 1,881 lines of rtl/ hit (95.1 %) |

The open failures, each with its time, pins and values:

    FAIL mute_value: 18 of 37 muted DAC words of antenna 0 are FFFFFFFF (idle frames), where the interface
         document has the DAC link send zeros
    ctrl_reset_edge: CS_N fell 1.549 ns after ctrl_rst fell, ID read 00000000   (5 of 5 reads whose CS_N fell in
         the first ctrl_clk cycle after the reset; every later read returned 44504401)
    FAIL clock_slip_recovery: pa_en 00 800 us after the fault
      clock_slip: no recovery, STATUS 00029801 ALARM 00800027, BB_ARRIVAL 0000004d, release setting 00000001

The slip moves every later baseband frame 4.07 ns late against the reference. In this run that moved the arrival
phase from 0 to 1, so the margin rule (release = arrival + 1) fails on every retrain and the link stays down
until the host writes BB_RELEASE again. It recovered before commit 63d78bb, which made the receiver compare the
whole arrival between trainings. stuck_lane_pa_drop and stuck_lane_recovery fail after it only because the PA
enables never came back from the slip.

With the lanes skewed by 0, 0.7 and 2.4 ns (commit e7fdbf0 and later; the link-fault run that showed it was made before that test went back to aligned lanes), the same slip moved the arrival by 4.07
ns without leaving its phase, and the link came back after 201.1 µs with no host access. So whether a slip
recovers depends on where the arrival sits in its sample period. The skewed lanes also raise the pin-to-pin
latency to 464.723 ns (43 samples), because deskew delays every lane to the latest one, and it stayed identical
after every domain reset and the DAC retrain.

A 100 ppm offset is caught by the frame-phase check (ALARM bit 5) before the elastic buffer slips (bit 3). The
check accepts either bit and prints which one was raised.

## Latest short run

At commit fce5421 the short run gave 137 passed and 1 failed (mute_value), in 7 min 42 s with two simulations
at a time on a machine with a load average near 10. ctrl_reset_edge now passes (5 reads in the first
ctrl_clk cycle after the reset, none wrong), and so does the slip recovery, after commit 7069ffc kept the
first training's arrival as the reference.

| Test | Checks | Failed | Figures |
|---|---|---|---|
| loopback | 6 | 0 | |
| actuator | 35 | 0 | latency 464.723 ns (43 samples), the receive pipeline is longer since efcbfde |
| resets | 54 | 0 | latency identical after every domain reset, the DAC retrain and the release sweeps |
| link_faults | 26 | 1 | gap: muted 227 ns, pa_en low 82 ns, back after 200.6 µs; stuck lane: muted 726 ns, pa_en low 603 ns |
| drift | 8 | 0 | 100 ppm: frame-phase alarm after 9.2 µs |
| capture | 6 + 3 | 0 | all 960 results equal the model at -20 dBFS RMS |

## Causes and fixes

The first bring-up stalled in the baseband receiver. It wants its elastic-buffer release one sample period after
the measured arrival, which the host sets from BB_ARRIVAL after the first margin alarm. The bring-up now does
that for both receivers, and it also serves the observation link's training request over SPI. A STATUS field
order that differed between the RTL and the register map was settled by the register map following the RTL.

Several failures were the testbench's own. Untimed `always @(x)` blocks were scheduled as combinational logic, so
the PA-enable monitor saw the drop 5 µs late and the ADC model restarted its 4,096 training frames on every
frame. Arrays of queues written from another module lost their pushes, which gave antenna 1 the stimulus of
antenna 0, starved the observation link, and put the logged stream one sample off after each reset. That last
fault looked like a latency change from 42 to 41 samples after every domain reset. Running the old testbench
against the current RTL reproduced it and the current testbench does not, so it was not the RTL. The
coefficient loader also assumed that COEFF_ADDR skips orders 5 to 7, which it does not.

Build and run time were the other problem. With every task inlined, the test program was one 88,000-line
coroutine and took 9 min to compile. Tasks with many call sites now run in their own processes, and the build
takes 40 s. The capture test spent 266 s on the 12.8 ms accumulation, and stopping both receive links while the
array runs brought it to 164 s (the long run keeps them running).

| | before | after |
|---|---|---|
| build of tb_top with dpd_top | 9 min 8 s | 32 to 40 s |
| capture test (one capture and covariance) | 266 s | 164 s |
| whole short run | 6 min 34 s | 3 min 43 s |
| checks passing (short run) | 100 of 129 | 130 of 135 |

## Negative runs

`tb/top/run.sh negative 1` runs each test once with bad inputs from tests/cases/tb_negative.list: expected DAC
words with a bit flipped every 97 samples, one generator coefficient bit flipped, wrong expected register values,
a latency limit of 400 ns and an expected latency one sample off, a 50 ns fault limit, a host access during
recovery, ±3 ns wander, no ppm offset, PA-enable sense inverted in the training monitor, and one word of the
stimulus, the observation stream and the model's covariance changed. All six rows passed at commit fce5421, the actuator row
after its list fix: the 38 named checks failed on their bad inputs. The line-coverage check failed with a target of 101 % and with a missing coverage
file. bring_up, swap_2, swap_3, mute_value and the reset-recovery checks were each seen failing on real faults
during the bring-up above, and loopback_lock and loopback_latency have not been seen failing.

## Not checked here

The long run (host-port table load and full readback, the -3 dBFS capture, three rounds of resets) is recorded
separately. The solver, the control processor and the closed adaptation loop have no RTL yet, so coverage is of
the blocks that exist. Coverage is of the short list only.
