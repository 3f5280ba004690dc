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
multipliers, as nextpnr times them) and requires as many launching clocks as the report has arrivals. Where an
endpoint has more than one, an arrival is known when the worst path of its pair of clocks ends there, and a last
one is what remains. Otherwise the latest remaining arrival, capped by the pair's worst path, is taken as an
upper bound. The output marks each figure `net`, `path`, `left` or `bound`. The walk also names the LUTs between
the domains.

flow/crossing_bounds.tsv has 69 rows, keyed by source and destination domain and two patterns. The capture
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

Six routed whole-top runs were read: seeds 1 to 4 of f6a4927 and seeds 1 and 2 of 2097c56. Each has 1,901
crossing endpoints, all matched, and every row matches at least one of them. The route of 6ae359c had not
finished routing when this was written. The rows that fail on at least one run:

| row | crossing | bound (ns) | f6a4927 s1 | s2 | s3 | s4 | 2097c56 s1 | s2 |
|---|---|---|---|---|---|---|---|---|
| 32 | T4 frame strobe and write start, sample to dac | 1.356 | 2.310 | 1.826 | 1.678 | 2.179 | 2.094 | 1.407 |
| 70 | rst_n into the DAC reset synchronizer | 8.14 | 9.356 | 6.280 | 7.839 | 8.509 | 5.371 | 4.646 |
| 68 | rst_n into the baseband link reset | 8.14 | 7.517 | 7.678 | 7.377 | 8.704 | 6.251 | 4.977 |
| 59 | ref_clk sampling flop | 4.38 | 4.383 | 4.176 | 4.941 | 3.976 | 2.288 | 2.600 |
| 64 | spi_miso to its synchronizer | 5.00 | 5.906 | 4.865 | 5.535 | 5.427 | 2.847 | 2.914 |
| 16 | converter SPI outputs | 8.00 | 8.205 | 7.437 | 7.255 | 7.260 | 4.816 | 4.482 |
| 17 | dac_reset_n, adc_reset_n, obs_sel, host_alarm | 8.00 | 6.700 | 6.479 | 6.798 | 8.646 | 4.309 | 3.794 |

    FAIL sample_clk -> dac_sclk dac_link.captured_TRELLIS_FF_Q.M: 2.310 ns (net) over the 1.356 ns bound of T4 frame strobe
    FAIL pins -> dac_sclk dac_link.dac_reset_sync.rst_out_TRELLIS_FF_Q.LSR: 9.356 ns (path) over the 8.140 ns bound of rst_n
    FAIL pins -> ctrl_clk registers.spi.miso_s.meta_TRELLIS_FF_Q.M: 5.906 ns (net) over the 5.000 ns bound of spi_miso
    1901 crossing endpoints, 63 with logic of several inputs in front of a synchronizer and 13 with logic of one input, crossings FAILED

Every run fails. The frame strobe is the one that matters. It fails on all six runs, while the transmitter on its
own pins meets it (0.93 to 1.18 ns, runs/ooc-link-grade8.md), so in the whole top the strobe and write-start flops
of the sample domain are placed away from `captured` in the DAC domain. On f6a4927 seed 1 the strobe flop is at
X47/Y60 and `captured[0]` at X75/Y65, while on 2097c56 seed 2 (1.407 ns) they are nine rows apart in one column. It
needs a placement constraint that keeps the three flops together. Four more routed reports in the build cache
(4d5b88d, 81e473e, 82109fb) fail T4 as well, at 1.629 to 3.017 ns. The reference path, MISO and the SPI outputs now
meet or miss the figures that the interface budgets assume (4.38 ns, 5 ns, 8 ns) rather than the bound of the whole
pair. MISO costs up to 0.9 ns of the 6.4 ns margin of its budget. The rst_n paths into the link and DAC reset
synchronizers only delay the release by up to one cycle, since only the first stage sees a changing value, but
their bound of one destination period is kept.

Compared with the check of one path per pair, the reset paths into the sample domain (7.647 and 8.158 ns on f6a4927
seed 1) now pass against their own bound of one sample period, and the strobe and reference paths that they hid are
shown. The receive links' ALIGNWD (bb_sclk and obs_sclk into CLKDIVF) and rst_n straight into the control registers
that only rst_n clears (CONVERTER, DAC_ALIGNED, FW_CONFIG and the processor run bit) are crossings that neither the
clock plan nor rtl/link/CROSSINGS.md lists. T6 (train_req) arrives from control registers, not from the sample
domain as the link's list says.

## Logic in front of a synchronizer

On f6a4927, 76 endpoints have a LUT between the launching register and the first flop of a `flag` row. In 13 of
them the LUT is a function of one register alone (rst_n inverted into the 7 control-register flops that only
rst_n clears, the QSPI output enables inverted into the pad's T input, and both SPI chip selects, which are
`!spi_select`), and an inverter cannot glitch, so these are counted but not flagged. The other 63, in 23 rows
(65 on 2097c56), are listed. None of them was changed.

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

## Negative runs

tests/flow/test_crossing_check.py builds a small routed design and report and runs the checker on them (18
tests). Each check was seen to fail on a bad input: a report without the section (`no detailed_net_timings
section`), no routed netlist, a crossing with its row removed (`matches no row`), a row that matches nothing, a
lowered bound (`4.200 ns (path) over the 4.000 ns bound`), an unknown clock in the report (`matches no domain`)
and in the table (`bad clock pair`), a report with one arrival more than the netlist has clocks, and a cell type
that is not modelled. `--plant` makes the same faults on a real report. On f6a4927 seed 1 each of the six plants
failed with its own message, and the report of 4a4a609, written without `--detailed-timing-report`, fails with
`no detailed_net_timings section`. Disabling the bound comparison in the checker made two tests fail.

## Not checked

- Clock insertion delays and the skew between unrelated clocks, which nextpnr does not report. T4 and the
  reference sampling are held on their data paths alone.
- Crossings that nextpnr does not time: the receive and transmit FIFO data in LUT RAM (R8, T8), whose write port
  ends in the write domain with no arc to the read data, the capture EBR (written in sample, read in adapt),
  the PLL lock (EHXPLLL has no timing), and the I/O cell delays.
- Minimum delays. Only the maximum of each arrival is held to its bound.
- Bus skew. R5 to R7 bound the skew between the bits of a bus, and the check holds each delay to that figure,
  which is sufficient but not necessary.
- The `allowed` rows identify held words by the RTL file of their launching registers, so a signal of the same
  module that reached that logic without its synchronizer would pass as held data.
- The grade-7 run of 6ae359c does not write `routed.json`, so it cannot be checked as it is run.
- Multicycle and false paths inside one clock are not part of this check.
