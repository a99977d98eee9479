# ============================================================================
# test_model.py : self-checks of the acr reference model
# ============================================================================

import cmath
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from acr_model import (AcrModel, REG_BANK, REG_BEAT, REG_COMMIT, REG_CONTROL, REG_DELAY,
                       REG_DELAY_NOW, REG_FRAME, REG_ID, REG_INT_LEN, REG_LOAD_EPOCH,
                       REG_LOAD_MASK, REG_LOOP, REG_RATE, REG_REQUANT, REG_STATUS, REG_TRIM,
                       REG_WEIGHT, REG_WEIGHT_NOW, cordic_rotate, cordic_vector, delay_register,
                       farrow, quarter_table, signed, sine_table)

SOLVER_EN = 1
TRIM_EN   = 2
LOOP_EN   = 4
ONE_TRIM  = 2.0**14


# ============================================================================
# Helpers
# ============================================================================

def band_signal(frames, bandwidth, rng):
    """Complex Gaussian signal, flat over |f| < bandwidth * fs / 2, unit power."""
    spectrum = rng.standard_normal(frames) + 1j * rng.standard_normal(frames)
    freq = np.fft.fftfreq(frames)
    spectrum[np.abs(freq) >= bandwidth / 2] = 0
    return spectrum, freq


def delayed(spectrum, freq, delay):
    """Band-limited (circular) delay of the signal by ``delay`` samples."""
    signal = np.fft.ifft(spectrum * np.exp(-2j * np.pi * freq * delay))
    return signal / np.sqrt(np.mean(np.abs(np.fft.ifft(spectrum)) ** 2))


def to_samples(signal, scale):
    values = np.clip(np.round(signal * scale), -128, 127)
    return [(int(v.real), int(v.imag)) for v in values]


def configured_model(settings, delay=20.0):
    """Model with shadow settings and every delay, loaded by a core reset."""
    model = AcrModel()
    for a in range(16):
        model.write(REG_DELAY + 8 * a, delay_register(delay))
    for address, value in settings.items():
        model.write(address, value)
    model.reset_core()
    return model


def run(model, antenna_samples):
    for frame in zip(*antenna_samples):
        model.send_frame(frame)


def phase_deg(value):
    return math.degrees(cmath.phase(value))


# ============================================================================
# Farrow interpolator
# ============================================================================

def test_farrow_mu_zero():
    rng = np.random.default_rng(1)
    for zA, zB, zC, zD in rng.integers(-128, 128, size=(2000, 4)):
        assert farrow(int(zA), int(zB), int(zC), int(zD), 0) == zB


def test_farrow_ramp():
    worst = 0
    for slope in range(-42, 43):
        for mu in range(1024):
            expected = slope * mu / 1024
            worst = max(worst, abs(farrow(-slope, 0, slope, 2 * slope, mu) - expected))
    print("  worst ramp error %.3f LSB" % worst)
    assert worst < 1, worst


def test_farrow_symmetry():
    rng = np.random.default_rng(2)
    for zA, zB, zC, zD in rng.integers(-100, 100, size=(200, 4)):
        zA, zB, zC, zD = int(zA), int(zB), int(zC), int(zD)
        for mu in range(1, 1024, 37):
            forward = farrow(zA, zB, zC, zD, mu)
            assert abs(forward - farrow(zD, zC, zB, zA, 1024 - mu)) <= 1
            assert abs(forward + farrow(-zA, -zB, -zC, -zD, mu)) <= 1

        # cubic Lagrange midpoint
        assert abs(farrow(zA, zB, zC, zD, 512) - (-zA + 9 * zB + 9 * zC - zD) / 16) <= 1


# ============================================================================
# CORDIC and sine table
# ============================================================================

def test_cordic_vector():
    worst = {}
    for radius in (300, 4000, 16384, 32000):
        worst[radius] = 0
        for tenths in range(0, 3600, 7):
            angle = math.radians(tenths / 10 + 0.03)
            x = int(round(radius * math.cos(angle)))
            y = int(round(radius * math.sin(angle)))
            expected = math.atan2(y, x) * 2**16 / (2 * math.pi)
            error = (cordic_vector(x, y) - expected + 2**15) % 2**16 - 2**15
            worst[radius] = max(worst[radius], abs(error))
    print("  worst angle error (LSB of 2^-16 turn) by radius:",
          ", ".join("%d: %.1f" % item for item in worst.items()))

    # A shifted R has a part of at least 2^14 in magnitude.
    assert worst[16384] <= 5 and worst[32000] <= 5, worst


def test_cordic_rotate():
    magnitudes = []
    worst_angle = 0
    for theta in range(2**16):
        wI, wQ = cordic_rotate(theta)
        magnitudes.append(abs(complex(wI, wQ)))
        angle = math.atan2(wQ, wI) * 2**16 / (2 * math.pi)
        worst_angle = max(worst_angle, abs((angle + theta + 2**15) % 2**16 - 2**15))
    print("  magnitude %.1f to %.1f, worst angle error %.1f LSB (%.2f deg)"
          % (min(magnitudes), max(magnitudes), worst_angle, worst_angle * 360 / 2**16))
    assert all(abs(m - 1024) <= 10.24 for m in magnitudes)
    assert worst_angle <= 2**16 / 720


def test_sine_table():
    quarter = quarter_table()
    assert quarter[0] == 0 and quarter[64] == 2047 and len(quarter) == 65
    for index, (s, c) in enumerate(sine_table()):
        angle = 2 * math.pi * index / 256
        assert abs(s - 2047 * math.sin(angle)) <= 0.5
        assert abs(c - 2047 * math.cos(angle)) <= 0.5


# ============================================================================
# Registers and ingress
# ============================================================================

def test_register_reset_values():
    model = AcrModel()
    assert model.read(REG_ID) == ("OKAY", 0x41435231)
    assert model.read(REG_INT_LEN) == ("OKAY", 16)
    assert model.read(REG_TRIM) == ("OKAY", 0x08000001)
    assert model.read(REG_DELAY + 8 * 5) == ("OKAY", 0x08000000)
    assert model.read(REG_WEIGHT + 4 * 5) == ("OKAY", 0x00000400)
    assert model.read(REG_DELAY_NOW + 4 * 5) == ("OKAY", 0x08000000)
    assert model.read(REG_WEIGHT_NOW + 4 * 5) == ("OKAY", 0x00000400)
    assert model.read(REG_BANK) == ("OKAY", 0)

    assert model.write(REG_RATE, 0x03FFFFFF) == "OKAY"
    assert model.read(REG_RATE) == ("OKAY", 0xFFFFFFFF)
    assert model.write(REG_STATUS, 1) == "ERROR"
    assert model.read(0x038) == ("ERROR", 0)
    assert model.read(0x002) == ("ERROR", 0)
    assert model.read(REG_CONTROL, size=1) == ("ERROR", 0)

    model.in_reset_core = True
    assert model.read(REG_FRAME) == ("ERROR", 0)
    assert model.read(REG_COMMIT) == ("OKAY", 2)
    assert model.write(REG_CONTROL, 7) == "OKAY"
    model.in_reset_core = False
    assert model.read(REG_COMMIT) == ("OKAY", 0)


def test_beat_parity_and_slip():
    model = AcrModel()
    model.beat(True, 0)
    model.beat(False, 0)
    assert model.read(REG_BEAT) == ("OKAY", 0x00010001)

    # a slipped beat keeps the parity and breaks the pair
    model.write(REG_BEAT, 1)
    model.beat(True, 0)
    assert model.read(REG_BEAT) == ("OKAY", 0x00020001)
    model.beat(True, 0)
    assert model.frame_index == 0
    model.beat(True, 0)
    model.beat(True, 0)
    assert model.frame_index == 1

    # beats in core reset advance the parity and form no frame
    model.in_reset_core = True
    model.beat(True, 0)
    model.in_reset_core = False
    assert model.read(REG_BEAT) == ("OKAY", 0x00060001)
    assert model.frame_index == 0
    model.beat(True, 0)
    model.beat(True, 0)
    assert model.frame_index == 0
    model.beat(True, 0)
    assert model.frame_index == 1


def test_delay_load_epochs():
    model = AcrModel()
    for _ in range(5):
        model.send_frame([(0, 0)] * 16)
    model.write(REG_DELAY, delay_register(30.5))
    model.write(REG_DELAY + 8, delay_register(40.25))
    model.write(REG_LOAD_MASK, 0x0003)
    model.write(REG_LOAD_EPOCH, 12)
    model.write(REG_COMMIT, 1)
    switched = {}
    for n in range(5, 20):
        model.send_frame([(0, 0)] * 16)
        for a in (0, 1):
            if a not in switched and model.delays[a] != 16 * 2**31:
                switched[a] = n
    assert switched == {0: 12, 1: 15}
    assert model.read(REG_STATUS)[1] & 0x14 == 0

    # a late load is applied at the third and sixth frames after it arrives
    model.write(REG_LOAD_EPOCH, model.frame_index + 1)
    model.write(REG_DELAY, delay_register(50.0))
    model.write(REG_DELAY + 8, delay_register(60.0))
    model.write(REG_COMMIT, 1)
    assert model.read(REG_STATUS)[1] & 0x14 == 0x14
    arrival = model.frame_index
    switched = {}
    for n in range(arrival, arrival + 8):
        model.send_frame([(0, 0)] * 16)
        for a, value in ((0, 50), (1, 60)):
            if a not in switched and model.delays[a] == value * 2**31:
                switched[a] = n - arrival
    assert switched == {0: 3, 1: 6}


# ============================================================================
# Longest integration
# ============================================================================

def test_longest_integration_bound():
    longest = 4095
    correlation_term = 2 * 128 * 8
    power_term = 2 * 128**2
    assert 256 * correlation_term == 2**19 and 256 * power_term == 2**23
    assert longest * 2**19 < 2**31 and longest * 2**23 < 2**35

    model = configured_model({REG_INT_LEN: 2, REG_REQUANT: 0})
    full_scale = [(-128, -128)] * 16
    maxima = []
    for n in range(5 * 256):
        model.send_frame(full_scale)
        if n % 256 == 255:
            maxima.append(max(max(abs(v) for v in acc[:6]) for acc in model.short))

    # second integration (frames 512 to 1023), read back through BANK
    words = [model.read(REG_BANK + 4 * i)[1] for i in range(8)]
    print("  per-short-period correlation maxima:", maxima)
    print("  BANK words of antenna 0 after two full-scale periods:", [hex(w) for w in words])
    assert words[2] == 2 * 2**19 and words[3] == 0
    assert words[6] | (words[7] << 32) == 2 * 2**23
    assert max(maxima[1:]) <= 2**19
    print("  longest integration: correlation %d < 2^31, power %d < 2^35"
          % (longest * 2**19, longest * 2**23))


# ============================================================================
# Delay-error loop
# ============================================================================

def delay_loop(bandwidth, slope_inv, integrations, seed, residual=0.3, antenna=5):
    """Solver readings r and residuals against the mean of the other antennas, in samples."""
    rng = np.random.default_rng(seed)
    frames = (integrations * 2 + 1) * 256
    spectrum, freq = band_signal(frames, bandwidth, rng)
    aligned = to_samples(delayed(spectrum, freq, 0.0), 24)
    lagging = to_samples(delayed(spectrum, freq, residual), 24)
    samples = [lagging if a == antenna else aligned for a in range(16)]

    model = configured_model({REG_INT_LEN: 2, REG_REQUANT: 9, REG_CONTROL: TRIM_EN,
                              REG_TRIM: (slope_inv << 16) | 1})
    residuals = []
    for n, frame in enumerate(zip(*samples)):
        model.send_frame(frame)
        if n % 512 == 0:
            others = [model.delay_samples(a) for a in range(16) if a != antenna]
            residuals.append(residual + model.delay_samples(antenna) - sum(others) / 15)
    readings = [entry["results"][antenna].r / ONE_TRIM for entry in model.solver_log]
    return readings, residuals


LOOP_EXPECTED     = (0.3, 0.3, 0.15, 0.075)
LOOP_TOLERANCE    = 0.03
LOOP_SEEDS        = range(100, 112)
LOOP_INTEGRATIONS = 6


def check_loop(title, bandwidth, slope_inv):
    """Mean over LOOP_SEEDS of the solver's reading r and of the residual against the others."""
    runs = [delay_loop(bandwidth, slope_inv, LOOP_INTEGRATIONS, seed) for seed in LOOP_SEEDS]
    readings = np.array([readings for readings, _ in runs])
    residuals = np.array([residuals for _, residuals in runs])
    error = readings.std(axis=0) / math.sqrt(len(LOOP_SEEDS))
    print("  %s, mean of %d signals" % (title, len(LOOP_SEEDS)))
    print("    integration   expected   residual   reading r   (std of mean)")
    for k in range(LOOP_INTEGRATIONS):
        expected = "%8.3f" % LOOP_EXPECTED[k] if k < len(LOOP_EXPECTED) else " " * 8
        print("    %11d   %s   %8.4f   %9.4f   %5.4f"
              % (k, expected, residuals[:, k].mean(), readings[:, k].mean(), error[k]))
    deviation = np.abs(readings.mean(axis=0)[:len(LOOP_EXPECTED)] - LOOP_EXPECTED)
    print("    worst deviation from expected %.4f sample" % deviation.max())
    assert deviation.max() <= LOOP_TOLERANCE, "reading off by %.4f sample" % deviation.max()


def test_delay_loop_full_band():
    check_loop("full band, SLOPE_INV 0.5", 1.0, 0x0800)


def test_delay_loop_half_band():
    slope_inv = int(round(math.pi / 4 * 4096))
    check_loop("half band, SLOPE_INV pi/4 (0x%04X)" % slope_inv, 0.5, slope_inv)


# ============================================================================
# Weight acquisition
# ============================================================================

def test_weight_acquisition():
    rng = np.random.default_rng(7)
    frames = 10 * 512
    spectrum, freq = band_signal(frames, 0.8, rng)
    common = delayed(spectrum, freq, 0.0)
    phases = rng.uniform(-60, 60, 16)
    samples = []
    for a in range(16):
        noise = (rng.standard_normal(frames) + 1j * rng.standard_normal(frames)) / 2
        samples.append(to_samples(common * np.exp(1j * np.radians(phases[a])) + noise, 20))

    model = configured_model({REG_INT_LEN: 2, REG_REQUANT: 8, REG_CONTROL: SOLVER_EN})
    worst = []
    rms = []
    for n, frame in enumerate(zip(*samples)):
        model.send_frame(frame)
        if n % 512 == 511:
            aligned = [complex(*model.weights[a]) * cmath.exp(1j * math.radians(phases[a]))
                       for a in range(16)]
            reference = sum(aligned)
            errors = [phase_deg(v / reference) for v in aligned]
            worst.append(max(abs(e) for e in errors))
            rms.append(math.sqrt(sum(e * e for e in errors) / 16))
    magnitudes = [abs(complex(*w)) for w in model.weights]
    print("  initial phases %.1f to %.1f deg" % (min(phases), max(phases)))
    print("  phase error after each integration, rms:",
          " ".join("%.1f" % e for e in rms), "worst:", " ".join("%.1f" % e for e in worst))
    print("  weight magnitudes %.1f to %.1f" % (min(magnitudes), max(magnitudes)))
    # integrations 2 and 3 take weights solved from banks summed under the initial weights
    assert max(rms[2:]) <= 3.0 and max(worst[2:]) <= 6.0
    assert max(rms[4:]) <= 2.0 and max(worst[4:]) <= 5.0
    assert all(abs(m - 1024) <= 10.24 for m in magnitudes)


# ============================================================================
# Carrier loop
# ============================================================================

def test_carrier_loop():
    rng = np.random.default_rng(11)
    frames = 2000
    offset = 0.001
    tone = np.exp(2j * np.pi * offset * np.arange(frames) + 0.7j)
    samples = []
    for _ in range(16):
        noise = 0.3 * (rng.standard_normal(frames) + 1j * rng.standard_normal(frames))
        samples.append(to_samples(tone + noise, 60))

    model = configured_model({REG_INT_LEN: 2, REG_REQUANT: 8, REG_LOOP: (8 << 8) | 15,
                              REG_CONTROL: LOOP_EN})
    run(model, samples)
    z = np.array([complex(*o) for o in model.outputs[-500:]])
    frequency = signed((model.phi_next - model.phi) & 0xFFFFFFFF, 32) / 2**32
    phase = np.degrees(np.angle(np.mean(z)))
    print("  offset %.6f, NCO step %.6f cycle per sample, mean phase %.2f deg"
          % (offset, frequency, phase))
    assert abs(frequency - offset) <= 0.05 * offset and abs(phase) <= 2


# ============================================================================
# Speed
# ============================================================================

def test_speed():
    rng = np.random.default_rng(9)
    model = configured_model({REG_INT_LEN: 2, REG_REQUANT: 8, REG_CONTROL: SOLVER_EN | TRIM_EN})
    data = rng.integers(-60, 60, size=(2000, 16, 2))
    frames = [[(int(i), int(q)) for i, q in frame] for frame in data]
    start = time.perf_counter()
    for frame in frames:
        model.send_frame(frame)
    elapsed = time.perf_counter() - start
    print("  %.3f s per 1,000 frames" % (elapsed / 2))
    assert model.frame_index == 2000 and model.output_frames[-2000:] == list(range(2000))


if __name__ == "__main__":
    failures = 0
    start = time.perf_counter()
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print("PASS %s" % name)
            except AssertionError as error:
                failures += 1
                print("FAIL %s %s" % (name, error))
    print("%d failed, %.1f s" % (failures, time.perf_counter() - start))
    sys.exit(1 if failures else 0)
