# Top-level testbench, long run

`tb/top/run.sh long 1` was run once, built from the tree at commit d3d7d45, three simulations at a
time. It took 48 min 29 s, most of it the capture test (120 ms simulated, 2,764 s). The long list loads table
set 2 entry by entry through the host port (8,192 entries, about 38 ms simulated), runs three rounds of the
domain resets, drifts for 1 ms, keeps both receive links running during accumulation, and reads every capture
and result word through the host port.

| Test | Checks | Failed | Figures |
|---|---|---|---|
| loopback | 6 | 0 | |
| actuator | 37 | 0 | set 2 through the host port, then swaps 2 and 3 on one sample each, 1,801 words on the new set |
| resets | 128 | 1 | 24 domain resets and DAC retrains, latency identical every time |
| link_faults | 19 | 4 | as in the short run of that tree |
| drift | 8 | 0 | ±600 ps wander over 1 ms: 92,117 words equal on each antenna |
| capture | 7 + 6 | 0 | both captures and all 960 results of each equal the model |

    PASS capture_low_covariance: 960 results at -20.0 dBFS RMS ... 960 equal the model
    PASS capture_full_x: 8192 x words equal the stimulus of antenna 1 from sample 3570
    PASS capture_full_covariance: 960 results at -3.4 dBFS RMS ... 960 equal the model

The -3.4 dBFS capture is the full-scale case: OFDM with its crest clipped at 8 dB, so its peaks reach full scale.
The five failures (mute_value, clock_slip_recovery with the two stuck-lane checks after it, ctrl_reset_edge)
are those of the short runs on that tree. All but mute_value pass in the short run at commit fce5421, and
the long run has not been repeated on that tree. The script's final line after the tally reported a syntax
error, because run.sh was edited while it ran. The tally itself (206 passed, 5 failed) had been printed before.

## Rerun at 6781b77

The long list was run again on a clean export of 6781b77, after the fixes of the control-domain reset edge, the
slip recovery, the receive divider hold and the registered multipliers (`TB_JOBS=3 tb/top/run.sh long 1`,
71 min 22 s). Every check passed: 219 passed, 0 failed.

| Test | Checks | Failed | Figures |
|---|---|---|---|
| loopback | 6 | 0 | |
| actuator | 38 | 0 | latency 464.723 ns (43 samples) pin to pin |
| resets | 128 | 0 | latency identical after every domain reset and DAC retrain |
| link_faults | 26 | 0 | a one-eclk slip moves the latency by 4.07 ns (464.723 to 460.655 ns), as the input moved |
| drift | 8 | 0 | |
| capture | 7 + 6 | 0 | 960 of 960 covariance results equal the model at -20.0 and -3.4 dBFS RMS, COV_CYCLES 786,849 |

The frame vernier change of 2097c56 came after this export, so the long run has not been made on it.
