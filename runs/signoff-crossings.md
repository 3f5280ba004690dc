# Clock crossings against their routed delays

Every crossing of the clock plan and of the link blocks' crossing list must be bounded in the routed design.
flow/crossing_check.py reads the `critical_paths` section of a nextpnr `--report` file, takes every group whose
source and destination clocks belong to different domains (pins count as a domain of their own, `<async>` in the
report), and compares its path delay with flow/crossing_bounds.tsv. The table has one row per pair of domains,
with the synchronizers that the pair contains and the tightest bound among them. A pair that the report has and
the table lacks fails, as does a listed pair that the report lacks.

nextpnr reports one path per pair of clock edges, the worst one, and nextpnr 0.11.1 writes these cross-domain
groups without any extra option. A pair that passes is therefore bounded for every one of its paths, but only
because the reported path is the worst one. A pair that fails has at least one path over the tightest bound, and
the report does not say whether the paths of the crossing with that bound are among them.

    python3 flow/crossing_check.py /var/cache/snezka-dpd/runs/src-4a4a609/build/top/seed1/report.json

## Results

Two routed runs were read: seed 1 of commit 4a4a609 (the first routed run of a committed tree) and seed 2 of the
first whole-top run (runs/pnr-first.md, a locally patched tree). Pairs within their bounds are summarized.

| pair | bound (ns) | 4a4a609 seed 1 (ns) | first run seed 2 (ns) | worst path |
|---|---|---|---|---|
| pins to sample_clk | 5.43 | 7.035 FAIL | 7.372 FAIL | rst_n pin to a sample-domain reset synchronizer |
| sample_clk to dac_sclk | 1.36 | 3.187 FAIL | 2.057 FAIL | sample-domain hold level to the DAC reset synchronizer |
| pins to dac_sclk | 8.14 | 8.923 FAIL | 6.126 | rst_n pin to the DAC reset synchronizer |
| pins to obs_sclk | 8.14 | 7.218 | 7.901 | rst_n pin to the link reset synchronizer |
| ctrl_clk to adapt_clk | 16.28 | 7.927 | 8.396 | into the read path of the adaptation registers |
| ctrl_clk to pins | 8.00 | 6.544 | 5.505 | QSPI output register to the IO buffer |
| the other 26 pairs | 8.00 to 22.22 | within | within | |

    FAIL pins -> dac_sclk: 8.923 ns over the 8.14 ns bound (rst_n into reset_sync)
    FAIL pins -> sample_clk: 7.035 ns over the 5.43 ns bound (ref_clk sampling flop, rst_n into reset_sync)
    FAIL sample_clk -> dac_sclk: 3.187 ns over the 1.36 ns bound (timed frame strobe (T4), reset_sync, sync2, Gray write pointer, FIFO data)
    crossings FAILED

All three failures are reset paths, and each shares its group with a crossing that has a tighter bound:

- sample_clk to dac_sclk holds the frame strobe (T4), which the link's crossing list times as synchronous with
  1.36 ns from launch to capture. The worst path of the group is the DAC link hold into its reset synchronizer,
  so the strobe path is not shown. nextpnr does not relate the two PLL outputs either, so even the strobe's own
  path would be a data delay with no clock skew. The T4 bound stays unchecked.
- pins to sample_clk holds the ref_clk sampling flop, whose path must stay inside half a sample period of the
  planned sampling point. The worst path is rst_n into a reset synchronizer, so the reference path is not
  shown.
- pins to dac_sclk is rst_n into the DAC link's reset synchronizer, 0.8 ns over one dac_sclk period. When rst_n
  releases, only the first stage of a reset synchronizer samples a value other than its reset value, so this
  costs at most one cycle of release latency. The bound of one period for every reset input was set before this
  run, and we leave it as it is.

A report without the `critical_paths` section, a table with the ctrl_clk to adapt_clk row removed, a table
with a row for an unknown clock and a table with the bb_sclk to sample_clk bound lowered to 1 ns each made the
check fail, with `no critical_paths section`, `reported (8.396 ns) but has no bound`, `bad clock pair` and
`1.116 ns over the 1.00 ns bound`.

## Crossings missing from the clock plan

The report has three kinds of crossing that neither the clock plan nor rtl/link/CROSSINGS.md lists. The table
has rows for them:

- soft reset bits of the control domain into the reset synchronizers of the osc, link and DAC domains
  (ctrl_clk to osc_clk, bb_sclk, obs_sclk and dac_sclk),
- the reset outputs of the link domains into the STATUS synchronizer of the control domain (bb_sclk, obs_sclk
  and dac_sclk to ctrl_clk),
- the capture unit's own handshake between the sample and adaptation domains (request, complete and armed
  through sync2, and the held floor and deadline words).

## Not checked

- Seeds 2 to 4 of commit 4a4a609 were still routing when this was written.
- Paths within a group other than the worst one, in particular T4 and the reference sampling path.
- Clock insertion delays and skew between domains, which nextpnr does not report for unrelated clocks.
