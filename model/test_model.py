"""Independent checks of the slice model."""

import filecmp

import numpy as np
import pytest

import make_cases
import schedule_proof
import slice_model as model
from tables import window

SAMPLES = 8 * (model.trigger_vector(2, 7) + 1) + 200
FRAMES = [(f, s) for f in (1, 2) for s in range(model.SUBBANDS)]

LEAKAGE_MARGIN_DB = 30.0
CONVOLUTION_ERROR_LSB = 6.0
DELAY_ERROR = 0.01


def quantized_tones(tones, count=SAMPLES):
    n = np.arange(count)
    signal = sum(a * np.exp(1j * (2 * np.pi * f * n + p)) for f, a, p in tones)
    return np.round(signal.real).astype(np.int64), np.round(signal.imag).astype(np.int64)


def noise(seed, count=SAMPLES, sigma=300):
    rng = np.random.default_rng(seed)
    re = np.clip(np.round(sigma * rng.standard_normal(count)), -2048, 2047).astype(np.int64)
    im = np.clip(np.round(sigma * rng.standard_normal(count)), -2048, 2047).astype(np.int64)
    return re, im


def output_signals(result):
    """Output samples of every subband as {subband: {time index: complex}}."""
    signals = {s: {} for s in range(model.SUBBANDS)}
    for beat in result["beats"]:
        subband, frame, offset, _ = beat
        for lane, (i, q) in enumerate(model.beat_samples(beat)):
            t = model.FRAME_STEP * frame + model.STAGGER * subband + offset + lane
            signals[subband][t] = complex(i, q)
    return signals


def subband_powers(result):
    signals = output_signals(result)
    return np.array([np.mean(np.abs(np.array(list(signals[s].values()))) ** 2) for s in range(model.SUBBANDS)])


def leakage_margins():
    margins = []
    for k in range(model.SUBBANDS):
        re, im = quantized_tones([(k / 8, 200, 0.4 * k)])
        power = subband_powers(model.run_stream(re, im, model.Registers(), FRAMES))
        others = np.delete(power, k)
        margins.append(10 * np.log10(power[k] / max(others.max(), 1e-12)))
    return margins


# Filter and DFT

def test_branch_sums_follow_the_window():
    h = window(model.TAPS)
    re, im = noise(7, 800)
    a_re, a_im = model.branch_sums(re, im)
    for m in (model.TAPS - 1, model.TAPS, 50, 99):
        for p in range(8):
            total = sum(h[8 * t + 7 - p] * complex(re[8 * (m - t) + p], im[8 * (m - t) + p]) for t in range(model.TAPS))
            assert a_re[m, p] == (int(total.real) + 256) >> 9
            assert a_im[m, p] == (int(total.imag) + 256) >> 9


def test_tone_stays_in_its_own_subband():
    margins = leakage_margins()
    print("leakage margin per subband (dB):", " ".join(f"{m:.1f}" for m in margins))
    assert min(margins) >= LEAKAGE_MARGIN_DB


def test_leakage_check_sees_unscaled_twiddles(monkeypatch):
    monkeypatch.setattr(model, "scale_root_half", lambda value: value)
    margins = leakage_margins()
    print("leakage margin with (1 - j) unscaled (dB):", " ".join(f"{m:.1f}" for m in margins))
    assert min(margins) < LEAKAGE_MARGIN_DB


# Transforms

def test_transforms_match_the_fft():
    rng = np.random.default_rng(11)
    re = rng.integers(-6000, 6000, model.POINTS)
    im = rng.integers(-6000, 6000, model.POINTS)
    forward = model.forward_transform(re, im)
    bins = np.array(model.bin_order(*forward[-1]))
    spectrum = bins[0] + 1j * bins[1]
    reference = np.fft.fft(re + 1j * im) / 64
    assert np.sqrt(np.mean(np.abs(spectrum - reference) ** 2)) < 1.5

    out_re, out_im = model.inverse_transform(*forward[-1])[-1]
    restored = out_re + 1j * out_im
    error = np.sqrt(np.mean(np.abs(restored - (re + 1j * im)) ** 2))
    assert error < 12


def test_ramp_accumulator_gives_the_same_phases():
    rng = np.random.default_rng(12)
    for _ in range(20):
        step = int(rng.integers(0, 1 << 24))
        chirp = rng.integers(0, 1 << 16, model.POINTS)
        theta = model.bin_phases(chirp, step)
        for k0 in range(64):
            accumulator = k0 * step
            for j, offset in enumerate((0, 64, -128, -64)):
                k = k0 + 64 * j
                assert theta[k] == (int(chirp[k]) * 256 + accumulator + offset * step) % (1 << 24)


# Overlap-save

def dispersive_chirp(amplitude):
    """Phases of exp(j A cos w), whose response j^n J_n(A) dies out well inside 32 lags."""
    kb = model.signed_bins()
    turns = amplitude * np.cos(2 * np.pi * kb / model.POINTS) / (2 * np.pi)
    return np.round(turns * 65536).astype(np.int64) % 65536


def linear_reference(subband_signal, response, times):
    lags = np.arange(-32, 33)
    taps = response[lags % model.POINTS]
    return np.array([np.sum(taps * subband_signal[t - lags]) for t in times])


def test_overlap_save_is_linear_convolution():
    registers = model.Registers()
    amplitudes = [14.0, -10.0, 6.0, 16.0, -16.0, 3.0, 12.0, -8.0]
    for s, amplitude in enumerate(amplitudes):
        registers.chirp[s] = dispersive_chirp(amplitude)
    re, im = noise(21)
    result = model.run_stream(re, im, registers, FRAMES, keep_stages=True)
    sub_re, sub_im = result["subband"]
    signals = output_signals(result)

    # The chain's own rounding leaves about 4.5 LSB rms, so the limit is an absolute one.
    worst_kept = 0.0
    worst_level = 1.0
    best_wrapped = np.inf
    for s in range(model.SUBBANDS):
        response = np.fft.ifft(np.exp(2j * np.pi * registers.chirp[s] / 65536))
        outside = np.sum(np.abs(response[33:-32]) ** 2) / np.sum(np.abs(response) ** 2)
        assert outside < 1e-9
        x = sub_re[:, s] + 1j * sub_im[:, s]

        times = np.array(sorted(signals[s]))
        reference = linear_reference(x, response, times)
        error = np.array([signals[s][t] for t in times]) - reference
        kept = np.sqrt(np.mean(np.abs(error) ** 2))
        if kept > worst_kept:
            worst_kept = kept
            worst_level = np.sqrt(np.mean(np.abs(reference) ** 2))

        # The wrapped samples 0..31 of each frame must fail the same comparison.
        for f in (1, 2):
            out_re, out_im = result["stages"][(f, s)]["inverse"][-1]
            wrapped_times = model.frame_start(f, s, 0) + np.arange(32)
            wrapped = out_re[:32] + 1j * out_im[:32] - linear_reference(x, response, wrapped_times)
            best_wrapped = min(best_wrapped, np.sqrt(np.mean(np.abs(wrapped) ** 2)))

    print(f"overlap-save against linear convolution: kept samples worst {worst_kept:.2f} LSB rms "
          f"({20 * np.log10(worst_kept / worst_level):.1f} dB), wrapped samples 0..31 at least {best_wrapped:.1f} LSB rms")
    assert worst_kept < CONVOLUTION_ERROR_LSB
    assert best_wrapped > 5 * CONVOLUTION_ERROR_LSB


# Fractional delay

def band_limited_delay(signal, delay, times, half_length=64, beta=10.0):
    """Kaiser-windowed sinc interpolation of signal at times - delay."""
    values = []
    for t in times:
        position = t - delay
        m = np.arange(int(np.floor(position)) - half_length + 1, int(np.floor(position)) + half_length + 1)
        u = position - m
        taper = np.i0(beta * np.sqrt(np.clip(1 - (u / (half_length + 0.5)) ** 2, 0, None))) / np.i0(beta)
        values.append(np.sum(signal[m] * np.sinc(u) * taper))
    return np.array(values)


@pytest.mark.parametrize("half", [+1, -1], ids=["upper half", "lower half"])
def test_ramp_delay_is_a_band_limited_delay(half):
    delays = {1: 0.5, 6: 0.25}
    registers = model.Registers()
    registers.step[1] = 0xFF8000
    registers.step[6] = 0xFFC000
    for s, tau in delays.items():
        assert registers.step[s] == round(-tau * (1 << 24) / 256) % (1 << 24)
    amplitude = 200
    re, im = quantized_tones([(1 / 8 + half / 32, amplitude, 0.3), (-2 / 8 + half / 32, amplitude, 2.2)])
    result = model.run_stream(re, im, registers, FRAMES)
    sub_re, sub_im = result["subband"]
    signals = output_signals(result)

    for s, tau in delays.items():
        x = (sub_re[:, s] + 1j * sub_im[:, s]).astype(complex)
        times = np.array(sorted(signals[s]))
        output = np.array([signals[s][t] for t in times])
        reference = band_limited_delay(x, tau, times)
        level = np.sqrt(np.mean(np.abs(reference) ** 2))
        error = np.sqrt(np.mean(np.abs(output - reference) ** 2)) / level
        peak = np.max(np.abs(output - reference)) / level
        wrong_sign = np.sqrt(np.mean(np.abs(output - band_limited_delay(x, -tau, times)) ** 2)) / level
        print(f"subband {s}, {'upper' if half > 0 else 'lower'} half, delay {tau}: rms error {100 * error:.3f} %, "
              f"peak {100 * peak:.3f} %, against the opposite delay {100 * wrong_sign:.1f} %")
        assert error < DELAY_ERROR
        assert wrong_sign > 10 * DELAY_ERROR


# Stream alignment and ring

def test_misaligned_sync_restarts_at_the_offending_sample():
    words = [model.pack_sample(int(i in (5, 5 + 1536, 5 + 3072, 4000, 4000 + 1536)), 0, 0) for i in range(6000)]
    assert model.align(words) == [(5, 4000), (4000, 6000)]
    assert model.align(words, gaps=[4500]) == [(5, 4000), (4000, 4500), (5536, 6000)]


def test_ring_messages():
    assert model.message_hex(model.write_request(0x0813, 0xBEEF)) == "0008130000beef"
    assert model.message_hex(model.read_request(0x0011, hops=3)) == "43001100000000"
    registers = model.Registers()
    reply = model.ring_node(model.write_request(0x0012, 0x1FFC000), registers)
    assert model.message_hex(reply) == "80001201ffc000"
    assert registers.step[2] == 0xFFC000
    reply = model.ring_node(model.read_request(0x0012), registers)
    assert model.message_hex(reply) == "c0001200ffc000"
    reply = model.ring_node(model.write_request(0x0001, 1), registers)
    assert reply[0] == 0xA0
    assert model.ring_node(model.read_request(0x0012, hops=2), registers)[0] == 0x41


# Output mask

def bursts_of(beats):
    return [(b[1], b[0]) for b in beats[::model.BEATS]]


def test_control_keeps_enable_and_mask():
    registers = model.Registers()
    for written, kept in ((0xFFFFFFFF, 0xFF01), (0x0000A501, 0xA501), (0x12345600, 0x5600), (0xFFFF00FE, 0)):
        reply = model.ring_node(model.write_request(model.CONTROL, written), registers)
        assert reply[0] == 0x80
        assert model.ring_node(model.read_request(model.CONTROL), registers)[3:] == kept.to_bytes(4, "big")
    assert registers.control == 0


def test_mask_drops_whole_bursts_of_its_subbands():
    re, im = noise(31)
    plain = model.run_stream(re, im, model.Registers(), FRAMES)
    registers = model.Registers()
    registers.control = 0x2401
    masked = model.run_stream(re, im, registers, FRAMES)
    assert masked["dropped"] == [(f, s) for f, s in FRAMES if s in (2, 5)]
    assert masked["beats"] == [b for b in plain["beats"] if b[0] not in (2, 5)]
    assert len(masked["beats"]) == model.BEATS * 12
    assert not plain["dropped"]


def test_mask_change_applies_from_its_burst():
    re, im = noise(32)
    plain = model.run_stream(re, im, model.Registers(), FRAMES)
    changes = [(3, 2, model.CONTROL, 0x0801), (6, 1, model.CONTROL, 0x4001), (6, 2, model.CONTROL, 0x0001)]
    result = model.run_stream(re, im, model.Registers(), FRAMES, changes)
    assert result["dropped"] == [(1, 6), (2, 3)]
    assert result["beats"] == [b for b in plain["beats"] if (b[1], b[0]) not in result["dropped"]]
    assert bursts_of(result["beats"]) == [key for key in FRAMES if key not in ((1, 6), (2, 3))]


# STATUS.sync_error

def sync_error_set(registers):
    return bool(registers.read(model.STATUS)[1] & model.SYNC_ERROR)


@pytest.mark.parametrize("release_2_2", [False, True])
def test_sync_error_cleared_where_the_stream_starts(release_2_2):
    registers = model.Registers(clear_on_start=release_2_2)
    registers.write(model.CONTROL, 0x0001)
    registers.sync_error()
    registers.write(model.CONTROL, 0x2001)
    assert sync_error_set(registers)
    registers.write(model.CONTROL, 0x0000)
    assert sync_error_set(registers)
    registers.write(model.CONTROL, 0x0001)
    assert sync_error_set(registers) != release_2_2

    # The resend after a core reset writes enable ahead of map_valid, so the stream starts with map_valid. No sync
    # error can come while map_valid is 0, so the bit is set by hand to show the rule.
    registers.core_reset()
    registers.status |= model.SYNC_ERROR
    registers.write(model.CONTROL, 0x0001)
    assert sync_error_set(registers)
    registers.map_loaded()
    assert sync_error_set(registers) != release_2_2
    registers.core_reset()
    assert not sync_error_set(registers)


# Schedule and cases

def test_schedule_proof(capsys):
    assert schedule_proof.main([]) == 0
    assert schedule_proof.main(["--latency", "16"]) != 0
    assert "FAIL" in capsys.readouterr().out


def test_committed_cases_are_current(tmp_path, monkeypatch):
    committed = make_cases.CASES
    monkeypatch.setattr(make_cases, "CASES", tmp_path)
    make_cases.main()
    for folder in sorted(tmp_path.iterdir()):
        names = sorted(p.name for p in folder.iterdir())
        _, mismatch, errors = filecmp.cmpfiles(folder, committed / folder.name, names, shallow=False)
        assert not mismatch and not errors, f"{folder.name}: {mismatch + errors}"
