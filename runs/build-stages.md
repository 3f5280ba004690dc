# Build stages redone by content

The Makefile used to go by file dates. The firmware was rebuilt on every call, so every target behind it
synthesized the whole top again, and `make crossings` depended on the phony `pnr`, so it placed and routed every
run again. Now the firmware, the synthesis, each place-and-route run and each packing have a key in build/keys,
written by flow/stage_key.py: one line per input file with its SHA-256, the output of the tool's version command,
and the settings (seed, grade, FLOORPLAN, CONGESTION). A key rule runs on every call and rewrites its key only
when that text changes, and the stage's output depends on the key's date. The stages always write their outputs
and the next key hashes them, so a synthesis that gives the same netlist again stops there.

| stage | output | key inputs |
|---|---|---|
| firmware | build/fw/imem.hex, dmem.hex | fw/*.c, *.h, *.S, link.ld, image.py, build.sh, riscv64-unknown-elf-gcc --version |
| synthesis | build/top/dpd_top.json | rtl/ *.sv, *.svh, *.hex, flow/ecp5_cells.sv, flow/synth.sh, both images, yosys -V |
| place and route, per run | build/top/RUN/report.json | netlist, constraints/dpd_top.lpf, flow/floorplan.py, flow/pnr.sh, flow/check_pins.py, nextpnr-ecp5 --version, seed, grade |
| packing, per run | build/top/RUN/dpd_top.bit | the run's dpd_top.config, ecppack --version |

`make pnr` now routes grade 7 (build/top/grade7-seedN) and grade 8 (build/top/seedN) on seeds 1 to 4 in a make
of its own with one job per run. Grade 7 is judged by `timing_summary.py --release`, and grade 8 without it, which
fails unless every run meets. PNR_RUNS selects runs (for example `PNR_RUNS=grade7-seed1`), and the release rule is
used when the selection holds grade-7 seed 1 and another grade-7 seed. A run whose nextpnr exits with an error
keeps its report only when the report was written and the log has the missed-clock error, so such a run stays
current and its summary fails.

## Runs

All on this tree with yosys 0.69 and nextpnr-0.11.1, one job at a time, on a shared machine (load about 27 during
the place and route). The old rule was timed on ef49d5a in a clone, for the second `make synth` only.

| step | command | before (ef49d5a) | after |
|---|---|---|---|
| first synthesis, empty build/ | `make synth` | | 3 min 19 s |
| nothing changed | `make synth` | firmware and synthesis again, 3 min 24 s | 0.4 s, nothing run |
| `touch rtl/adapt/solver.sv` | `make synth` | | 0.4 s, nothing run |
| comment words changed on line 1 of rtl/adapt/meter.sv | `make synth` | | synthesis, 3 min 33 s, netlist unchanged |
| the same, then | `make pnr PNR_RUNS=grade7-seed1` | | 1.5 s, no place and route |
| edit reverted | `make synth` | | synthesis, 3 min 55 s, netlist unchanged |
| comment line inserted at line 6 of meter.sv | `make synth` | | synthesis, 2 min 54 s, netlist changed |
| insert reverted | `make synth` | | synthesis, 2 min 37 s, netlist as before |
| the same, then | `make pnr PNR_RUNS=grade7-seed1` | | 1.0 s, no place and route |
| one run | `make pnr PNR_RUNS=grade7-seed1` | | 15 min 9 s |
| after it | `make crossings PNR_RUNS=grade7-seed1` | every run routed again (by the rule, not timed) | 7.6 s, reports read |
| again | `make pnr PNR_RUNS=grade7-seed1` | | 1.8 s, summary only |
| committed bitstream | `make bitstream` | routed again (by the rule, not timed) | 2.1 s, run and bitstream reused |

A changed comment that keeps every line in place leaves the netlist byte-identical
(47a311aa…70949a5), so the place-and-route key does not change. A comment line inserted near the top of meter.sv
moves every later line, and the netlist (988c685d…d6d29137) then differs in 3,074 lines, every one of them a
`"src"` attribute of a meter cell. Its SHA-256 no longer matches the one in build/keys/pnr-grade7-seed1.key, so
the next `make pnr` would route again. That call was not made. After the revert, synthesis ran again, because the
key keeps only the latest inputs. The netlist came back byte for byte, and the place-and-route key still held its
hash, so nothing was routed.

The run met every clock on grade-7 seed 1, and its bitstream has the release 2.0 hash
6447a95147b4b397ea1d3ae41bad9910033b1da04479854e05eeea927f57f4a0:

    | $glbnet$sample_clk | 93.68 | 92.17 | pass |
    | $glbnet$adapt_clk | 67.53 | 61.44 | pass |
    | $glbnet$ctrl_clk | 48.78 | 46.08 | pass |
    2380 crossing endpoints, 51 with logic of several inputs in front of a synchronizer (51 argued) and 16 with
    logic of one input, crossings within bounds

In a fresh clone with no build/ folder, `make -j1 flow-test pins firmware pack` passed in 4 min 2 s (66 flow tests),
and its netlist had the same hash.

## Checks of the key script

tests/flow/test_stage_key.py has ten tests. Each fault below was planted in flow/stage_key.py, the tests were run,
and the fault was removed. In the first version of the tool test the failing command printed nothing, so the
ignored exit code was still caught by the empty-output rule and every test passed. The test's tool now prints a
usage line before it exits with code 3.

| planted fault | tests that failed |
|---|---|
| key rewritten on every call | same inputs keep the key, touch without change |
| file content not hashed | one changed byte |
| missing input left out of the key | missing input (three tests, one with a folder as input) |
| tool exit code ignored | failing or missing tool |
| empty file list accepted | no input files |
| settings left out of the key | setting and tool version |

## Not run

The eight runs of `make pnr` were not run, to keep within two cores. No full-top run that misses a clock was made.
nextpnr-0.11.1 was seen to write the configuration, routed JSON and report before it exits with code 1 on a small
counter constrained to 900 MHz. The rules were then run with stand-in tools in a copy of the tree: a run with the
missed-clock error was kept and a second call did not redo it, while a run that ended with another error lost its
report and failed. `make test` was not run as a whole, because CI runs it with eight jobs.
