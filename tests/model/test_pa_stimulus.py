"""PA chains, OFDM stimulus and ACPR."""

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "pa"))

import survey  # noqa: E402
from dpd import acpr, pa, stimulus  # noqa: E402

N = 40000
SETTLE = 1000


def drive(rms_dbfs, n=N, seed=7):
    return stimulus.ofdm(n, rms_dbfs, seed)


def rms_dbfs(words):
    x = acpr.as_complex(words)
    return 10 * np.log10(np.mean(np.abs(x) ** 2))


# Stimulus

def test_stimulus_is_seeded():
    first = stimulus.ofdm(20000, -12.0, 3)
    assert first.dtype == np.int16 and first.shape == (20000, 2)
    assert np.array_equal(first, stimulus.ofdm(20000, -12.0, 3))
    assert not np.array_equal(first, stimulus.ofdm(20000, -12.0, 4))


def test_two_antennas_independent():
    a, b = stimulus.two_antennas(20000, -12.0, 5)
    again = stimulus.two_antennas(20000, -12.0, 5)
    assert np.array_equal(a, again[0]) and np.array_equal(b, again[1])
    x, y = acpr.as_complex(a), acpr.as_complex(b)
    correlation = np.abs(np.vdot(x, y)) / np.sqrt(np.vdot(x, x).real * np.vdot(y, y).real)
    assert correlation < 0.05


@pytest.mark.parametrize("level", [-12.0, -20.0, -6.0])
def test_rms_level(level):
    assert rms_dbfs(stimulus.ofdm(50000, level, 1)) == pytest.approx(level, abs=0.05)


def test_crest_factor():
    x = np.abs(acpr.as_complex(stimulus.ofdm(200000, -12.0, 2)))
    rms = np.sqrt(np.mean(x ** 2))
    papr = 20 * np.log10(x.max() / rms)
    ccdf = 20 * np.log10(np.quantile(x, 1 - 1e-4) / rms)
    assert 8.5 <= papr <= 9.5
    assert 7.8 <= ccdf <= 9.0


def test_clean_stimulus_acpr():
    result = acpr.acpr(stimulus.ofdm(100000, -12.0, 9))
    assert result.worst < -60


def test_occupied_band_flat():
    freq, psd = acpr.welch_psd(stimulus.ofdm(200000, -12.0, 6))
    slices = [np.mean(psd[np.abs(freq - centre) < 0.4e6]) for centre in np.arange(-8.5e6, 8.6e6, 1e6)]
    assert 10 * np.log10(max(slices) / min(slices)) < 1.5
    edge = np.mean(psd[np.abs(freq - 10.5e6) < 0.4e6])
    assert 10 * np.log10(edge / np.mean(slices)) < -60


@pytest.mark.parametrize("samples", [6144, 6656])
def test_periodic_stimulus_stays_in_channel_when_looped(samples):
    first, second = stimulus.periodic_two_antennas(samples, -12.0, 13)
    assert first.dtype == np.int16 and first.shape == (samples, 2)
    assert np.array_equal(first, stimulus.periodic_two_antennas(samples, -12.0, 13)[0])
    assert not np.array_equal(first, second)
    assert rms_dbfs(first) == pytest.approx(-12.0, abs=0.05)
    assert acpr.acpr(np.tile(first, (8, 1))).worst < -85


def test_tdd_gaps():
    on, off = 3000, 4500
    words = stimulus.ofdm(30000, -12.0, 1, tdd=(on, off), tdd_phase=1000)
    active = np.any(words != 0, axis=1)
    expected = ((np.arange(30000) + 1000) % (on + off)) < on
    assert np.array_equal(active, expected)
    assert rms_dbfs(words[expected]) == pytest.approx(-12.0, abs=0.05)


def test_tdd_config0_period():
    on, off = stimulus.TDD_CONFIG0
    assert (on + off) == 5 * 92160 and on == 92160 + 19776


# ACPR and NMSE

def test_acpr_sees_adjacent_tone():
    n = np.arange(65536)
    carrier = acpr.as_complex(stimulus.ofdm(n.size, -12.0, 4))
    tone = np.sqrt(np.mean(np.abs(carrier) ** 2)) * 10 ** (-30 / 20) * np.exp(2j * np.pi * 20e6 / 92.16e6 * n)
    result = acpr.acpr(carrier + tone)
    assert result.upper == pytest.approx(-30.0, abs=0.2)
    assert result.lower < -60
    assert result.worst == result.upper


def test_nmse():
    x = np.exp(2j * np.pi * 0.01 * np.arange(1000))
    assert acpr.nmse_db(x, 1.1 * x) == pytest.approx(-20.0, abs=1e-9)


# PA chains

@pytest.mark.parametrize("model", pa.MODELS)
def test_pa_deterministic(model):
    x = drive(-12.0, 8000)
    chain = pa.PAChain(model, 11)
    first = chain.process(x)
    chain.reset()
    again = chain.process(x)
    assert np.array_equal(first[0], again[0]) and np.array_equal(first[1], again[1])

    other = pa.PAChain(model, 11)
    pieces = [other.process(x[:3001]), other.process(x[3001:])]
    assert np.array_equal(first[0], np.concatenate([p[0] for p in pieces]))

    reseeded = pa.PAChain(model, 12).process(x)
    assert not np.array_equal(first[0], reseeded[0])
    assert np.array_equal(first[1], reseeded[1])


@pytest.mark.parametrize("model", pa.MODELS)
def test_pa_disabled_is_noise(model):
    chain = pa.PAChain(model, 3)
    chain.set("enable", 0)
    adc, out = chain.process(drive(-12.0, 20000))
    assert np.all(out == 0)
    assert rms_dbfs(adc) == pytest.approx(-75.0, abs=1.0)


@pytest.mark.parametrize("model", pa.MODELS)
def test_pa_small_signal_gain(model):
    chain = pa.PAChain(model, 3)
    adc, out = chain.process(drive(-30.0))
    gain = chain.get("loop_gain")
    assert rms_dbfs(adc[SETTLE:]) == pytest.approx(-30.0 + 20 * np.log10(gain), abs=0.5)
    assert rms_dbfs(out[SETTLE:] / 10 ** (chain.get("gain_db") / 20)) == pytest.approx(-30.0, abs=0.5)


@pytest.mark.parametrize("model", pa.MODELS)
def test_pa_loop_delay(model):
    chain = pa.PAChain(model, 3)
    words = drive(-30.0)
    adc, out = chain.process(words)
    x, y = acpr.as_complex(adc), out
    lags = np.arange(30)
    correlation = [np.abs(np.vdot(y[SETTLE:N - 40], x[SETTLE + lag:N - 40 + lag])) for lag in lags]
    assert abs(lags[np.argmax(correlation)] - chain.get("delay")) <= 1.0


@pytest.mark.parametrize("model", pa.MODELS)
@pytest.mark.parametrize("level, low, high", [(-12.0, -38.5, -30.0), (-20.0, -56.0, -45.0)])
def test_pa_acpr_range(model, level, low, high):
    adc, out = pa.PAChain(model, 5).process(drive(level))
    assert low <= acpr.acpr(out[SETTLE:]).worst <= high
    assert low <= acpr.acpr(adc[SETTLE:]).worst <= high


@pytest.mark.parametrize("model", pa.MODELS)
def test_observation_path(model):
    chain = pa.PAChain(model, 3)
    chain.set("noise_dbfs", -200.0)
    adc, out = chain.process(drive(-12.0))

    # Ideal delay, gain and phase applied to the PA output in the frequency domain
    frequency = np.fft.fftfreq(out.size)
    delayed = np.fft.ifft(np.fft.fft(out) * np.exp(-2j * np.pi * frequency * chain.get("delay")))
    loop = chain.get("loop_gain") * np.exp(1j * np.pi / 180 * chain.get("loop_phase"))
    expected = delayed * loop / 10 ** (chain.get("gain_db") / 20)
    inner = slice(SETTLE, N - SETTLE)
    assert acpr.nmse_db(expected[inner], acpr.as_complex(adc)[inner]) < -55.0


@pytest.mark.parametrize("flags", [["-O0"], ["-O3", "-mfma"]])
def test_same_results_from_a_separate_build(tmp_path, flags):
    """A harness compiling the sources with its own flags must see the same words and PA output, bit for bit."""
    source = ROOT / "model" / "pa"
    program = tmp_path / "pa_dump"
    subprocess.run(["g++", *flags, "-std=c++17", "-o", str(program), str(source / "pa_dump.cpp"),
                    str(source / "pa_models.cpp")], check=True)
    words = drive(-12.0, 20000)
    for model in pa.MODELS:
        pa_file = tmp_path / f"pa_out{model}.raw"
        result = subprocess.run([str(program), str(model), "77", "drive=1.1", "--pa-out", str(pa_file)],
                                input=words.tobytes(), capture_output=True, check=True)
        separate = np.frombuffer(result.stdout, np.int16).reshape(-1, 2)
        separate_out = np.fromfile(pa_file, np.float64).view(np.complex128)
        chain = pa.PAChain(model, 77)
        chain.set("drive", 1.1)
        adc, out = chain.process(words)
        assert np.array_equal(separate, adc)
        assert np.array_equal(separate_out, out)


def test_adc_saturates():
    chain = pa.PAChain(0, 1)
    chain.set("drive", 4.0)
    adc, _ = chain.process(drive(-3.0, 5000))
    assert adc.max() == 32767 and adc.min() == -32768
    x = acpr.as_complex(adc[SETTLE:])
    assert np.all(np.abs(x.real) <= 1.0)


def test_bad_settings_refused():
    with pytest.raises(ValueError):
        pa.PAChain(3, 0)
    chain = pa.PAChain(1, 0)
    with pytest.raises(ValueError):
        chain.set("delay", 3.0)
    with pytest.raises(ValueError):
        chain.set("no_such_setting", 1.0)
    with pytest.raises(KeyError):
        chain.get("no_such_setting")
    with pytest.raises(ValueError):
        chain.process(np.zeros((10, 2), np.int32))


# GMP correction with 8 branches, lags 0..7 and orders 0..4

@pytest.mark.parametrize("model", pa.MODELS)
def test_gmp_corrects(model):
    history = survey.direct_learning(model, drive(-12.0), 4)
    assert history[-1] <= history[0] - 10.0
