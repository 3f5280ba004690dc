# Rollbacks of the ten-iteration runs at the pins, and a traffic block that lets the loop linearize

In the ten-iteration runs at the pins (runs/tb-adapt.md, 5aeb3a0), 17 of 20 steps were rolled back and ACPR at
the PA output stayed at −24 to −30 dBc. We looked for the cause with the model alone, with
model/study/pin_stimulus.py: the firmware's decisions (dpd.firmware.Adapter, interleaved check), the C++ PA
models with the testbench's seeds, and the testbench's traffic block read cyclically, as tb/top/link_source.sv
plays it. Nothing here ran at the pins.

    python3 model/study/pin_stimulus.py loop --jobs 4
    python3 model/study/pin_stimulus.py loop --cases pins,plain,ramped,burst-6,periodic --samples 6656 --jobs 4
    python3 model/study/pin_stimulus.py loop --cases pins --meter-period 500 --jobs 2
    python3 model/study/pin_stimulus.py loop --cases pins --phases 0,384,768,...,5760 --jobs 4
    python3 model/study/pin_stimulus.py phase --cases pins,plain,periodic,model --jobs 4

## Two causes

The block is 6,144 samples, exactly six of the meter's 1,024-sample bank pairs. Played in a loop, every sample of
the block is measured by the same bank throughout a meter run, so the two banks see two different halves of the
traffic. With the accepted tables in both banks the meter reads −2.29 to +2.29 dB depending on where in the block
it starts, against ±0.03 dB on the model's long stimulus. A 20 ms slot is exactly 300 blocks, so at the pins the
meter starts at nearly the same point in every slot and the bias keeps its sign. With the start held at sample
1920, 3840 or 4992 the model gives exactly the pins' decisions on all four antennas (1/4, 1/4, 0/5, 1/4 accepted
and rolled back), and the steps rolled back on PA models 0 and 1 had true changes of −0.09 to −0.87 dB.

The block also carries a 192-sample burst at −1.7 dBFS RMS spliced into it, with 42 to 44 I/Q components at the
16-bit limits and a quarter of the block's energy. After a few steps 92 to 99 % of the error power lies in and just
after the burst, and the loop stalls at an Se/Sx of −20 dB (PA model 0), −19 dB (1) and −13 dB (2), where the model's
own run reaches −58, −58 and −38 dB. The wrap of the block and the burst put −27 dBc into the adjacent channels at
the actuator input, so ACPR at the PA output cannot improve below that.

| traffic (seed 1) | block | input ACPR (dBc) | checks accepted / rolled back, ACPR at the PA output before → after ten slots (dBc), per antenna of the two lines | worst meter − true (dB) |
|---|---|---|---|---|
| model's long stimulus | 2^19 | −91.8 | 9/0 −37.65 → −76.50; 9/0 −35.69 → −68.58; 7/1 −34.77 → −54.86; 9/0 −37.65 → −76.04 | 0.70 |
| testbench block | 6,144 | −27.2 | 4/3 −24.80 → −24.26; 4/3 −25.75 → −24.77; 2/4 −26.83 → −25.06; 4/3 −25.30 → −24.77 | 9.93 |
| testbench block | 6,656 | −27.3 | 3/3; 5/2; 1/4; 3/3 (ACPR −24.6 to −26.5 after ten slots) | 0.20 |
| no burst | 6,656 | −43.6 to −40.3 | 7/1 −35.95 → −40.55; 7/1 −34.52 → −43.88; 9/0 −34.32 → −40.89; 7/1 −36.10 → −43.73 | 2.08 |
| periodic, band limited | 6,656 | −93.2 | 9/0 −37.80 → −76.53; 9/0 −35.80 → −69.31; 9/0 −34.95 → −55.34; 9/0 −37.70 → −76.75 | 0.45 |

Ramping the burst's edges over 64 samples changed nothing; a burst at −6 dBFS helped only in part.

## Fix in the testbench

tb/top/vectors.py now also writes stim_periodic_k.hex, one OFDM symbol of 6,656 samples without a cyclic prefix
(stimulus.periodic_two_antennas), which stays in its channel when looped (−93 dBc) and is an odd number of
512-sample meter blocks long, so each bank sees every sample of it in turn. The closed-loop lines select it with
`+traffic=periodic`. Every other vector file is unchanged (compared byte for byte). On the model the block gives
the model's own figures within 0.7 dB of ACPR, with the same result on seeds 2 and 3 and at four fixed meter
starts.

## What this leaves

The meter's interleave can lock to any traffic that repeats with a period of a whole number of bank pairs, and
then judges a step on two different halves of the traffic. Real traffic does not repeat so, but a looped test
pattern does, and the check's resolution (0.34 dB) does not hold for it. The meter phase at the pins was not
measured; the match above only shows that a fixed phase explains the pattern. The double-precision engine was not
run on the new block.
