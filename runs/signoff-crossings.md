# Clock crossings against their routed delays

flow/crossing_check.py now checks each crossing on its own. It reads the `detailed_net_timings` section that
flow/pnr.sh asks nextpnr for (`--detailed-timing-report`) and the routed netlist beside it (`routed.json`). An
endpoint entry of that section gives, for one register or pad input, a `[min, max]` pair per launching clock.
We read nextpnr's report writer and timing analyser to find what the pair is: it is the arrival time at that
input, summed from the clock-to-output of the launching register through every routing hop and LUT, with no
setup time and no clock insertion delay. So the maximum is the whole path delay, and no walk through the logic
is needed to get it. Summing the segments of every cross-domain path in `critical_paths` (setup left out) gave
the endpoint's value to the picosecond on all 36 such paths of each run read below.

The walk back through the netlist is still needed for two other reasons. The report names the launching clock
once per net, from the first arrival of its first endpoint, so an input behind a LUT that mixes domains has
several arrivals and only one is labelled. The checker therefore finds the launching registers of every
endpoint by walking back through the combinational cells (LUT, carry, LUT RAM write ports, unregistered
multipliers, as nextpnr times them) and requires as many launching clocks as the report has arrivals, and the
clock that the report names for each net among them. A multiplier counts as clocked only by its register
settings, because the packer ties the clock inputs of an unregistered one to those of its neighbour in the DSP
block (on ffc34f2 the table generator's unregistered products share a block with the capture's sample-domain
squares, and were first taken as sample-domain launches). Where an
endpoint has more than one, an arrival is known when the worst path of its pair of clocks ends there, and a last
one is what remains. Otherwise the latest remaining arrival, capped by the pair's worst path, is taken as an
upper bound. The output marks each figure `net`, `path`, `left` or `bound`. The walk also names the LUTs between
the domains.

flow/crossing_bounds.tsv has 71 rows, keyed by source and destination domain and two patterns. The capture
pattern is matched against `cell.port` of the capturing input followed by the RTL files of its `src` attribute,
because synthesis renames many flops after a neighbouring net (the delivered words of config_sync appear as
`aligner.line.0.2_DOB8_..._TRELLIS_FF_Q_1`, with `rtl/ctrl/config_sync.sv` as source). The launch pattern must
match every launching register of that source domain (`-` matches any). The first matching row takes the crossing.
A crossing that matches no row fails, and so does a row that matches nothing. A row marked `flag` expects no
logic in front of its first flop, so a LUT there is listed. A row marked `allowed` covers held words that are
decoded only under their synchronized qualifier (bus crossing access and response, capture settings and result,
event vectors).

    python3 flow/crossing_check.py RUN/build/top/seed1/report.json [more reports]
    python3 -m pytest -q tests/flow

## Results

Eleven routed whole-top runs were read: seeds 1 to 4 of f6a4927, seeds 1 and 2 of 2097c56, seeds 1 to 3 and the
grade-7 seed of 6ae359c (aligner, solver and processor in, no meter), and seed 1 of ffc34f2 (with the meter). The
grade-7 run writes no routed netlist, so it was checked with `--netlist` on the netlist of grade-8 seed 1, whose
cells and nets are those of every run of the same synthesis (all 2,142 endpoints had as many arrivals as launching
clocks). Seed 4 of 6ae359c was stopped while diverging (1,040 overused wires at router iteration 100), and seeds 2
to 4 and grade 7 of ffc34f2 were still routing with over 1,000 overused wires when this was written. Every endpoint
matched a row on every run. Every row matched an endpoint on ffc34f2, and on the older trees all but the two meter
rows (71, 72) did, so those runs also fail on them. The rows that fail somewhere, in ns:

| run | endpoints | 32 T4 strobe (1.356) | 70 rst_n to dac (8.14) | 68 rst_n to bb (8.14) | 69 rst_n to obs (8.14) | 59 ref_clk (4.38) | 63 QSPI in (5.00) | 64 MISO (5.00) | 16 SPI out (8.00) | 17 levels out (8.00) |
|---|---|---|---|---|---|---|---|---|---|---|
| f6a4927 seed 1 | 1,901 | 2.310 | 9.356 | 7.517 | 7.923 | 4.383 | 4.271 | 5.906 | 8.205 | 6.700 |
| f6a4927 seed 2 | 1,901 | 1.826 | 6.280 | 7.678 | 7.230 | 4.176 | 3.741 | 4.865 | 7.437 | 6.479 |
| f6a4927 seed 3 | 1,901 | 1.678 | 7.839 | 7.377 | 7.180 | 4.941 | 4.093 | 5.535 | 7.255 | 6.798 |
| f6a4927 seed 4 | 1,901 | 2.179 | 8.509 | 8.704 | 7.368 | 3.976 | 4.011 | 5.427 | 7.260 | 8.646 |
| 2097c56 seed 1 | 1,901 | 2.094 | 5.371 | 6.251 | 4.616 | 2.288 | 1.373 | 2.847 | 4.816 | 4.309 |
| 2097c56 seed 2 | 1,901 | 1.407 | 4.646 | 4.977 | 4.959 | 2.600 | 2.160 | 2.914 | 4.482 | 3.794 |
| 6ae359c seed 1 | 2,142 | 3.248 | 7.183 | 7.296 | 9.192 | 4.760 | 3.582 | 6.407 | 8.347 | 8.079 |
| 6ae359c seed 2 | 2,142 | 3.820 | 9.243 | 7.352 | 9.548 | 5.143 | 3.291 | 6.000 | 9.683 | 7.939 |
| 6ae359c seed 3 | 2,142 | 3.388 | 9.572 | 7.994 | 9.163 | 5.157 | 3.570 | 5.996 | 9.072 | 7.618 |
| 6ae359c grade 7 | 2,142 | 3.977 | 11.412 | 9.595 | 10.436 | 5.698 | 3.843 | 7.079 | 9.943 | 9.059 |
| ffc34f2 seed 1 | 2,384 | 1.642 | 11.181 | 10.515 | 11.830 | 7.182 | 6.392 | 4.036 | 6.015 | 6.624 |

    FAIL sample_clk -> dac_sclk dac_link.captured_TRELLIS_FF_Q.M: 1.642 ns (net) over the 1.356 ns bound of T4 frame strobe
    FAIL pins -> sample_clk clocks.ref_capture_TRELLIS_FF_Q.M: 7.182 ns (net) over the 4.380 ns bound of ref_clk sampling
    FAIL pins -> ctrl_clk host_port.sclk_s.meta_TRELLIS_FF_Q.M: 6.392 ns (net) over the 5.000 ns bound of QSPI inputs
    2384 crossing endpoints, 63 with logic of several inputs in front of a synchronizer and 16 with logic of one input, crossings FAILED

Every run fails. The frame strobe is the one that matters. It fails on all eleven runs, and by 1.9 to 2.6 ns on
6ae359c, while the transmitter on its own pins meets it (0.93 to 1.18 ns, runs/ooc-link-grade8.md). In the whole
top the strobe flop of the sample domain is placed with its sample-domain loads, away from `captured` in the DAC
domain: at X47/Y60 against X75/Y65 on f6a4927 seed 1, and at X39/Y64 against X89/Y74 on 6ae359c seed 1. On 2097c56
seed 2 (1.407 ns) the two are nine rows apart in one column. It needs a placement constraint that keeps the strobe,
write-start and capture flops together. Four more routed reports in the build cache (4d5b88d, 81e473e, 82109fb)
fail T4 as well, at 1.629 to 3.017 ns.

The reference path, the QSPI and MISO inputs and the SPI and level outputs are now held to the figures that the
interface budgets assume (4.38 ns, 5 ns, 8 ns) rather than to the bound of the whole pair. On 6ae359c the
reference, MISO and SPI outputs miss them on every seed. On ffc34f2 seed 1 the reference path takes 7.182 ns, which
keeps the sampling edge inside the half period only if the sample clock insertion delay, which nextpnr does not
report, is at least 1.75 ns (2.80 ns for the budget), and the QSPI inputs take up to 6.392 ns. MISO at 6.407 ns
takes 1.4 ns of the 6.4 ns margin of its budget. The rst_n paths into the link and DAC reset synchronizers only
delay the release by up to one cycle, since only the first stage sees a changing value, but their bound of one
destination period is kept. The other 62 rows are within their bounds on every run where they match.

Compared with the check of one path per pair, the rst_n paths into the sample domain (7.647 and 8.158 ns on
f6a4927 seed 1) now pass against their own bound of one sample period, and the strobe and reference paths that
they hid are shown. The receive links' ALIGNWD (bb_sclk and obs_sclk into CLKDIVF) and rst_n straight into the
control registers that only rst_n clears (CONVERTER, DAC_ALIGNED, FW_CONFIG and the processor run bit) are
crossings that neither the clock plan nor rtl/link/CROSSINGS.md lists. T6 (train_req) arrives from control
registers, not from the sample domain as the link's list says.

## Logic in front of a synchronizer

On f6a4927, 76 endpoints have a LUT between the launching register and the first flop of a `flag` row (79 on
6ae359c). In 13 of them (16 on 6ae359c) the LUT is a function of one register alone (rst_n inverted into the 7
control-register flops that only rst_n clears, 10 on 6ae359c, the QSPI output enables inverted into the pad's T
input, and both SPI chip selects, which are `!spi_select`), and an inverter cannot glitch, so these are counted but
not flagged. The other 63, in 23 rows (65 on 2097c56, 63 on 6ae359c), are listed. None of them was changed.

| kind | rows | what the LUT does |
|---|---|---|
| reset requests | 5, 8, 10 to 13, 24, 28, 33, 61, 62, 65, 67 to 70 | ORs rst_n, PLL lock, the soft reset bit and the link hold into the LSR of a reset synchronizer, where a glitch asserts the domain reset |
| watchdog clear | 44 | ORs the osc-domain trip with the sample reset into the PA enable reset |
| link reset requests | 3, 60 | the same OR into the `request_sync` flop (R2, T1) |
| status and levels | 14, 19, 56 | T6 train_req, `tx_hold_ack \|\| sample_rst` into hold_ack_crossing, two status_crossing bits, T9 training status |
| pad | 36 | bb_train_req is `!(trained_seen && state ...)` in front of its pad, so a glitch reaches the baseband |

The hard reset is safe for the registers that only the bus writes, because ctrl_rst comes from rst_n too and
holds the bus for three more ctrl_clk edges. It is not shown safe for `training_last`, which follows the
synchronized dac_training on every edge, so its D input can change at the release.

## Argued classes

Logic of several inputs in front of the first flop of a synchronizer now fails the check unless its row names an
argued class (`argued:<class>`, or `or:<class>` when the argument is that the logic is an OR of requests), and a
class fails unless the clock and reset plan has its row in the table of argued classes. For an `or:` class the
checker evaluates the LUT INITVALs of the routed netlist and requires one idle input vector only. The PLL lock
now counts as an input of the logic, so the NAND of rst_n and lock in front of link_request_reset, counted as an
inverter before, is checked as well. Row 19 (sample to ctrl sync2) was split into tx_hold_ack, STATUS dac_training
and STATUS observation link rows, so that each holds one class, which moved every later row number up by three.

On the four routed seeds of the tree with bb_train_req in its IOLOGIC register, every crossing is within its
bound, and the check fails only on the two classes that are not argued:

    2380 crossing endpoints, 53 with logic of several inputs in front of a synchronizer (51 argued) and 16 with logic of one input, crossings FAILED
    FAIL logic of several inputs in front of 1 endpoints of row 21 (sample_clk -> ctrl_clk STATUS observation link), 0 with destination-domain inputs, argued by no class: status_crossing.meta_TRELLIS_FF_Q_5.DI
    FAIL logic of several inputs in front of 1 endpoints of row 59 (dac_sclk -> sample_clk T5 T9 T10), 0 with destination-domain inputs, argued by no class: dac_link.training_status.meta_TRELLIS_FF_Q.DI

| class | crossing inputs (seed 1) | verdict |
|---|---|---|
| reset-request | 45 on 27 reset_sync flops | argued, OR checked |
| link-request | 3 | argued, OR checked |
| train-request (T6) | 1 | argued |
| hold-ack | 1 | argued |
| dac-training-status | 1 | argued |
| STATUS.obs_train_request | 1 | not argued, a pulse at the WAIT_DATA to RELEASE step can reach the firmware |
| T9 training status | 1 | not argued, a drop at the tail steps 4 to 3 and 2 to 1 can clear DAC_ALIGNED |

Every plant fails on seed 1, `argued` with `argued by no class` on row 3. The two classes that were not argued
then got a register in their source domain (e448f14): STATUS takes a registered copy of the observation request,
and the DAC link sends a training_active flop instead of the OR of its tail counter. On the four seeds of that
tree the check passes:

    2380 crossing endpoints, 51 with logic of several inputs in front of a synchronizer (51 argued) and 16 with logic of one input, crossings within bounds

## Negative runs

tests/flow/test_crossing_check.py builds a small routed design and report and runs the checker on them (21 tests).
Each check was seen to fail on a bad input: a report without the section (`no detailed_net_timings section`), no
routed netlist, a crossing with its row removed (`matches no row`), a row that matches nothing, a lowered bound
(`4.200 ns (path) over the 4.000 ns bound`), an unknown clock in the report (`matches no domain`) and in the table
(`bad clock pair`), a report with one arrival more than the netlist has clocks, a net whose named clock the netlist
does not find (`the report launches it from`), and a cell type that is not modelled. An unregistered multiplier
with its clock input tied to another domain passes its inputs' clock. `--plant` makes the same faults on a real
report. On f6a4927 seed 1 each of the six plants failed with its own message, and the report of 4a4a609, written
without `--detailed-timing-report`, fails with `no detailed_net_timings section`. Disabling the bound comparison in
the checker made two tests fail, and going back to taking any connected multiplier clock or dropping the
named-clock check made one each fail.

The class rules have tests of their own: logic of several inputs on a row without a class fails (`argued by no
class`), as does a class without its row in the document, a row whose argument has fewer than three cells, a
missing document, an argued row with no such logic, an `or:` class whose LUT is an AND (`3 input vectors leave it
idle`), and an inverter that also takes the PLL lock. With the unargued failure switched off in the checker three
tests failed, with the document check off three, with the OR evaluation off one, and with the lock not counted
one. tests/flow now has 34 tests.

## Not checked

- Clock insertion delays and the skew between unrelated clocks, which nextpnr does not report. T4 and the
  reference sampling are held on their data paths alone.
- Crossings that nextpnr does not time: the receive and transmit FIFO data in LUT RAM (R8, T8) and the meter's sum
  memory, whose write port ends in the write domain with no arc to the read data, the capture EBR (written in
  sample, read in adapt), the PLL lock (EHXPLLL has no timing), and the I/O cell delays.
- Minimum delays. Only the maximum of each arrival is held to its bound.
- Bus skew. R5 to R7 bound the skew between the bits of a bus, and the check holds each delay to that figure,
  which is sufficient but not necessary.
- The `allowed` rows identify held words by the RTL file of their launching registers, so a signal of the same
  module that reached that logic without its synchronizer would pass as held data.
- The grade-7 run of 6ae359c writes no `routed.json` and was checked on the netlist of grade-8 seed 1.
- Multicycle and false paths inside one clock are not part of this check.
