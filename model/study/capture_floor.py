#!/usr/bin/env python3
"""ACPR of the feedback captures against the model's figure at the PA output, on the periodic block.

    capture_floor.py candidates [--pair 0,1] [--slot 9] [--seed 1] [--samples 6656] [--starts 13]
    capture_floor.py slots [--pairs 0,1/2,0] [--iterations 4] [--seed 1] [--samples 6656] [--starts 13] [--jobs 1]
    capture_floor.py captures RUN_FOLDER [RUN_FOLDER ...] [--period 6656]

candidates takes one antenna's tables after a slot of the model's loop (pin_stimulus.Study) and measures each
stage between the PA output and the figure of tb/top/loop_acpr.py alone. slots prints the model's figure
after every slot beside the capture figure that the model predicts for it. captures reads the feedback
captures of a closed-loop run at the pins and measures the noise of each from the two copies of the block's
first samples that an 8,192-sample capture holds.
"""
import argparse
import multiprocessing
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT / "model"), str(ROOT / "model" / "study"), str(ROOT / "tb" / "top")]

from dpd import acpr, aligner, firmware, loop  # noqa: E402
from dpd.pa import PAChain  # noqa: E402
from pin_stimulus import Study  # noqa: E402

CAPTURE = 8192
Y_SCALE = 131072.0
ADC_SCALE = 32768.0
# loop delay filter of pa_models.cpp
DELAY_TAPS = 16
DELAY_CENTRE = 7
NOISE_OFF = -300.0


def db(value):
    return 10 * np.log10(value)


def bands(samples, segment=4096):
    """Main-channel power and the (lower, upper) adjacent-channel powers of acpr.acpr's estimate."""
    freq, psd = acpr.welch_psd(samples, segment=segment)
    main = acpr.band_power(freq, psd, 0.0, acpr.CHANNEL_WIDTH)
    sides = tuple(acpr.band_power(freq, psd, centre, acpr.CHANNEL_WIDTH)
                  for centre in (-acpr.CHANNEL_SPACING, acpr.CHANNEL_SPACING))
    return main, sides


def floor(error, signal, segment=4096):
    """Worse adjacent-channel power of error over the main-channel power of signal, dBc."""
    return db(max(bands(error, segment)[1]) / bands(signal)[0])


def power_sum(*figures):
    return db(sum(10 ** (f / 10) for f in figures))


def windows(length, starts, record):
    """Start samples of CAPTURE-sample windows spread over one period of the block."""
    return [int(s) for s in np.arange(starts) * length // starts if s + CAPTURE <= record]


def period_noise(y, period, main):
    """Adjacent-channel noise over main of a capture of a repeating block, from samples n and n + period."""
    difference = (y[period:] - y[:-period]) / np.sqrt(2)
    return [side / main for side in bands(difference, segment=1024)[1]]


def spread(values):
    return f"{np.mean(values):.2f} ({min(values):.2f} to {max(values):.2f})"


# stages of the observation path

def loop_input(chain, pa_out):
    """ADC input before noise and rounding, formed from the PA output as pa_models.cpp does."""
    delay = chain.get("delay")
    whole = np.floor(delay)
    t = np.arange(DELAY_TAPS) - DELAY_CENTRE - (delay - whole)
    u = t / (DELAY_TAPS / 2)
    taps = np.sinc(t) * np.where(np.abs(u) < 1, np.i0(6.0 * np.sqrt(np.clip(1 - u * u, 0, None))) / np.i0(6.0), 0)
    taps /= taps.sum()
    shift = int(whole) - DELAY_CENTRE
    out = pa_out / 10 ** (chain.get("gain_db") / 20)
    filtered = np.convolve(out, taps)[:len(out)]
    filtered = np.concatenate([np.zeros(shift, complex), filtered[:len(out) - shift]])
    return filtered * chain.get("loop_gain") * np.exp(1j * np.pi * chain.get("loop_phase") / 180)


def aligned_float(samples, setting, taps):
    """The aligner's fractional delay and gain in floating point, on full-scale complex samples."""
    h = taps[setting.fraction] / aligner.TAP_ONE
    ahead = np.concatenate([samples[1:], [0]])
    total = sum(h[t] * np.concatenate([np.zeros(t, complex), ahead[:len(ahead) - t]]) for t in range(aligner.TAPS))
    return total * complex(*setting.gain) / aligner.GAIN_ONE


def complex_words(words, scale):
    words = np.asarray(words, dtype=np.float64)
    return (words[:, 0] + 1j * words[:, 1]) / scale


class Slot:
    """Every stage of one antenna's observation path with one table set, on whole periods of the block."""

    def __init__(self, study, antenna, tables):
        engine = study.engine
        model_id, seed = study.models[antenna], study.pa_seeds[antenna]
        setting = study.adapter.alignment[antenna]
        self.setting = setting
        self.length = study.length
        self.skip = loop.WARM_UP
        x = study.windows[antenna]
        dac = engine.actuator(x, tables).astype(np.int16)

        # PA output with and without ADC noise, and noise alone
        chain = PAChain(model_id, seed)
        y_obs, self.pa_out = chain.process(dac)
        quiet = PAChain(model_id, seed)
        quiet.set("noise_dbfs", NOISE_OFF)
        y_quiet, _ = quiet.process(dac)
        idle = PAChain(model_id, seed)
        idle.set("enable", 0)
        noise, _ = idle.process(dac)

        self.adc_input = loop_input(quiet, self.pa_out)
        self.adc_quiet = complex_words(y_quiet, ADC_SCALE)
        self.adc_noise = complex_words(noise, ADC_SCALE)
        self.rounding_mismatch = int(np.abs(np.rint(self.adc_input * ADC_SCALE) - self.adc_quiet * ADC_SCALE).max())

        # capture streams as the RTL forms them, and in floating point
        self.y_noisy = engine.align(x, y_obs.astype(np.int64), setting)[1]
        self.y_quiet = engine.align(x, y_quiet.astype(np.int64), setting)[1]
        self.saturated = int((np.abs(self.y_noisy) >= (1 << 17) - 1).sum())
        self.aligned_input = aligned_float(self.adc_input, setting, engine.taps)
        self.aligned_quiet = aligned_float(self.adc_quiet, setting, engine.taps)
        self.aligned_noise = aligned_float(self.adc_noise, setting, engine.taps)

    def whole(self, samples):
        return samples[self.skip:]

    def capture(self, samples, start):
        return samples[self.skip + start:self.skip + start + CAPTURE]

    def figure(self, samples):
        return acpr.acpr(self.whole(samples)).worst

    def captured(self, words, starts):
        """loop_acpr.py's figure on CAPTURE-sample windows of y words."""
        y = complex_words(words, Y_SCALE)
        return [acpr.acpr(self.capture(y, s)).worst for s in windows(self.length, starts, len(y) - self.skip)]

    def noise_floor(self):
        """Noise in the capture, after the aligner, against the captured signal."""
        return floor(self.whole(self.aligned_noise), self.whole(complex_words(self.y_quiet, Y_SCALE)))


def run_slots(study, last):
    """Slots 1 to last of the model's loop, with the slot, its antenna and that antenna's active tables after each."""
    after = []
    for number in range(last):
        antenna = number % 2
        study.adapter.slot(antenna)
        after.append((number + 1, antenna, study.adapter.active_tables(antenna)))
    return after


def candidates(args):
    pair = tuple(int(m) for m in args.pair.split(","))
    study = Study("periodic", pair, args.seed, args.samples, args.meter_period)
    slot, antenna, tables = run_slots(study, args.slot)[-1]
    stage = Slot(study, antenna, tables)
    pa_out = stage.whole(stage.pa_out)
    reference = acpr.acpr(pa_out).worst
    starts = windows(stage.length, args.starts, len(pa_out))

    # band-limited copy of the block, to see the estimator's own leakage
    block = study.windows[antenna][stage.skip:stage.skip + stage.length]
    spectrum = np.fft.fft(complex_words(block, ADC_SCALE))
    frequency = np.fft.fftfreq(stage.length, 1 / acpr.SAMPLE_RATE)
    spectrum[np.abs(frequency) > acpr.CHANNEL_WIDTH / 2] = 0
    clean = np.fft.ifft(spectrum)[np.arange(CAPTURE) % stage.length]
    words = complex_words(block[np.arange(CAPTURE) % stage.length], ADC_SCALE)

    adc_input = stage.whole(stage.adc_input)
    adc_main = bands(adc_input)[0]
    print(f"PA model {pair[antenna]}, antenna {antenna}, tables after slot {slot}, block of {stage.length} samples, "
          f"aligner D {stage.setting.delay} f {stage.setting.fraction} g {stage.setting.gain}")
    print(f"main channel at the ADC input {db(adc_main):.2f} dBFS, ADC noise in 18 MHz "
          f"{db(bands(stage.whole(stage.adc_noise))[1][1]):.2f} dBFS; ADC words re-formed with a largest mismatch of "
          f"{stage.rounding_mismatch} LSB; saturated feedback words {stage.saturated}")
    print()
    print("| stage | its own floor (dBc) | figure after it (dBc) | change (dB) |")
    print("|---|---|---|---|")

    def row(name, floor_db, figure):
        figure_text = figure if isinstance(figure, str) else f"{figure:.2f}"
        change = "" if isinstance(figure, str) else f"{figure - reference:+.2f}"
        print(f"| {name} | {floor_db} | {figure_text} | {change} |")

    row(f"PA output, {len(pa_out):,} samples (the model's figure)", "", reference)
    row("coupler, loop delay, loop gain and phase", "linear", acpr.acpr(adc_input).worst)
    adc_quiet = stage.whole(stage.adc_quiet)
    row("ADC rounding to 16 bits", f"{floor(adc_quiet - adc_input, adc_input):.2f}", acpr.acpr(adc_quiet).worst)
    adc_noise = stage.whole(stage.adc_noise)
    row("ADC noise of -75 dBFS, on the ADC input", f"{floor(adc_noise, adc_input):.2f}",
        acpr.acpr(adc_input + adc_noise).worst)

    aligned = stage.whole(stage.aligned_input)
    row("aligner fractional delay and gain, exact, on the ADC input", "linear", acpr.acpr(aligned).worst)
    y_quiet = stage.whole(complex_words(stage.y_quiet, Y_SCALE))
    rounding = floor(y_quiet - stage.whole(stage.aligned_quiet), y_quiet)
    row("aligner rounding to 18-bit words, on the ADC words without noise", f"{rounding:.2f}",
        acpr.acpr(y_quiet).worst)
    row("ADC noise after the aligner", f"{stage.noise_floor():.2f}",
        acpr.acpr(aligned + stage.whole(stage.aligned_noise)).worst)
    scaled = [acpr.acpr(y_quiet * k).worst - acpr.acpr(y_quiet).worst for k in (1 / Y_SCALE, Y_SCALE)]
    row("division by 131072", "none", f"{max(np.abs(scaled)):.2f} dB apart at any power-of-two scale")

    row("estimator leakage, band-limited block, 8,192 samples", f"{acpr.acpr(clean).worst:.2f}", "")
    row("estimator on the block's 16-bit words, 8,192 samples", f"{acpr.acpr(words).worst:.2f}", "")
    short = [acpr.acpr(pa_out[s:s + CAPTURE]).worst for s in starts]
    row(f"8,192 samples of the PA output, {len(starts)} starts", "", spread(short))
    row("capture path without ADC noise, 8,192 samples", "", spread(stage.captured(stage.y_quiet, args.starts)))
    row("capture path as at the pins, 8,192 samples", "", spread(stage.captured(stage.y_noisy, args.starts)))

    # the captures subcommand's noise reading, on the model's own captures
    y = complex_words(stage.y_noisy, Y_SCALE)
    read = [period_noise(stage.capture(y, s), stage.length, bands(stage.capture(y, s))[0]) for s in starts]
    row("noise read from the block's repeat in 8,192 samples", spread([db(max(r)) for r in read]), "")
    print()
    print(f"power sum of the model's figure and the noise after the aligner: "
          f"{power_sum(reference, stage.noise_floor()):.2f} dBc")


def slot_rows(job):
    pair, iterations, seed, samples, meter_period, starts = job
    study = Study("periodic", pair, seed, samples, meter_period)
    lines = []
    for slot, antenna, tables in run_slots(study, 2 * iterations + 2):
        stage = Slot(study, antenna, tables)
        reference = stage.figure(stage.pa_out)
        noise = stage.noise_floor()
        quiet = stage.captured(stage.y_quiet, starts)
        noisy = stage.captured(stage.y_noisy, starts)
        lines.append(f"| {pair[0]},{pair[1]} | {slot} | {antenna} (PA {pair[antenna]}) | {reference:.2f} | "
                     f"{noise:.2f} | {power_sum(reference, noise):.2f} | {spread(quiet)} | {spread(noisy)} |")
    return "\n".join(lines)


def slots(args):
    pairs = [tuple(int(m) for m in pair.split(",")) for pair in args.pairs.split("/")]
    jobs = [(pair, args.iterations, args.seed, args.samples, args.meter_period, args.starts) for pair in pairs]
    print("| pair | slot | antenna | model at the PA output (dBc) | ADC noise after the aligner (dBc) | power sum "
          "| capture path without noise | capture path with noise |")
    print("|---|---|---|---|---|---|---|---|")
    with multiprocessing.Pool(args.jobs) as pool:
        for text in pool.imap(slot_rows, jobs):
            print(text, flush=True)


def captures(args):
    from check_loop import read_capture
    from loop_acpr import loop_captures

    print("| run | capture | antenna | after slot | loop_acpr lower, upper (dBc) | noise lower, upper (dBc) "
          "| less the noise, worse side (dBc) |")
    print("|---|---|---|---|---|---|---|")
    for folder in args.runs:
        for number, antenna, slot, path in loop_captures(folder):
            x, y_words = read_capture(path)
            y = complex_words(y_words, Y_SCALE)
            main, sides = bands(y)
            figure = [db(side / main) for side in sides]
            head = f"| {folder.name} | {number} | {antenna} | {slot} | " \
                   f"{figure[0]:.2f}, {figure[1]:.2f} | "

            # The block repeats at the pins, so samples n and n + period differ by the noise alone.
            period = args.period
            if len(y) <= period or not np.array_equal(x[period:], x[:-period]):
                print(head + "x does not repeat | |")
                continue
            noise = period_noise(y, period, main)
            left = [side / main - part for side, part in zip(sides, noise)]
            corrected = "under the noise" if min(left) <= 0 else f"{db(max(left)):.2f}"
            print(head + f"{db(noise[0]):.2f}, {db(noise[1]):.2f} | {corrected} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="study", required=True)
    for name in ("candidates", "slots"):
        study = sub.add_parser(name)
        study.add_argument("--seed", type=int, default=1)
        study.add_argument("--samples", type=int, default=6656)
        study.add_argument("--meter-period", type=int, default=firmware.Thresholds.meter_period)
        study.add_argument("--starts", type=int, default=13)
    sub.choices["candidates"].add_argument("--pair", default="0,1")
    sub.choices["candidates"].add_argument("--slot", type=int, default=9)
    sub.choices["slots"].add_argument("--pairs", default="0,1/2,0")
    sub.choices["slots"].add_argument("--iterations", type=int, default=4)
    sub.choices["slots"].add_argument("--jobs", type=int, default=1)
    runs = sub.add_parser("captures")
    runs.add_argument("runs", nargs="+", type=pathlib.Path)
    runs.add_argument("--period", type=int, default=6656)
    args = parser.parse_args()
    {"candidates": candidates, "slots": slots, "captures": captures}[args.study](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
