#!/usr/bin/env python3
import contextlib
import math
import os
import sys
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import das_model as model

WIDTHS = range(12, 19)


@contextlib.contextmanager
def replaced(name, function):
    original = getattr(model, name)
    setattr(model, name, function)
    try:
        yield
    finally:
        setattr(model, name, original)


def delayed_code(amplitude, delay, count=model.POINTS, phase=0.0):
    n = np.arange(count)
    signal = amplitude * np.exp(1j * phase) * model.frank_code()[(n - delay) % model.POINTS]
    return np.floor(signal.real + 0.5).astype(np.int64), np.floor(signal.imag + 0.5).astype(np.int64)


# checks, each returning a list of problems

def correlation_problems(width):
    problems = []
    code_real, code_imag = model.code_bins_from_code(model.frank_code())
    reference_code = np.fft.fft(model.frank_code()) / 32
    for amplitude, delay, scale_forward, scale_inverse in ((90, 321, 0x01F, 0x3FE), (30, 7, 0x00F, 0x3FC)):
        sample_i, sample_q = delayed_code(amplitude, delay, phase=0.7)
        flags = []
        real, imag = model.correlate(sample_i << 7, sample_q << 7, code_real, code_imag,
                                     scale_forward, scale_inverse, width, flags)
        scaled = bin(scale_forward).count("1") + bin(scale_inverse).count("1")
        frame = (sample_i + 1j * sample_q) * 128.0
        reference = np.fft.ifft(np.fft.fft(frame) * np.conj(reference_code)) * model.POINTS / 2 ** scaled

        peak = np.max(np.abs(reference))
        error = np.max(np.abs(real + 1j * imag - reference))
        tolerance = 2 + 16 * peak / 2 ** (width - 1)
        lag = int(np.argmax(np.hypot(real, imag)))
        where = "width %d delay %d" % (width, delay)
        if error > tolerance:
            problems.append("%s error %.1f above %.1f" % (where, error, tolerance))
        if lag != delay:
            problems.append("%s peak at lag %d" % (where, lag))
        if flags:
            problems.append("%s saturated in %s" % (where, flags))
    return problems


def segment_problems():
    problems = []
    delay = 100
    sample_i, sample_q = delayed_code(80, delay, count=4096)
    code_words = model.pack_code_words(*model.code_bins_from_code(model.frank_code()))
    for channel in range(model.CHANNELS):
        traces = model.channel_traces(sample_i, sample_q, code_words, 0x03FE001F, 0, channel, range(2, 8))
        for trace in traces:
            lag, _ = trace.peak()
            if lag != (delay - trace.start) % model.POINTS:
                problems.append("channel %d sequence %d peak at lag %d, start %d"
                                % (channel, trace.sequence, lag, trace.start))
    return problems


def saturation_problems(scale_inverse, expected):
    sample_i, sample_q = delayed_code(120, 50)
    code_real, code_imag = model.code_bins_from_code(model.frank_code())
    flags = []
    real, imag = model.correlate(sample_i << 7, sample_q << 7, code_real, code_imag,
                                 0x01F, scale_inverse, None, flags)
    problems = []
    if bool(flags) != expected:
        problems.append("inverse schedule 0x%03X saturated in %s" % (scale_inverse, flags or "no stage"))
    if expected and max(np.max(np.abs(real)), np.max(np.abs(imag))) < 32767:
        problems.append("inverse schedule 0x%03X reached no rail" % scale_inverse)
    return problems


def framing_problems():
    problems = []

    # channel 2, sequence 5: s = (256 + 2560) mod 1024 = 768
    expected = {
        "header": (model.header_beat(2, 5), 0xA200000500000300),
        "trailer saturated": (model.trailer_beat(2, 5, True), 0x5200000500000001),
        "trailer late": (model.trailer_beat(3, 0xFFFF, False, late=True), 0x5300FFFF00000002),
        "trailer code miss": (model.trailer_beat(0, 9, False, code_miss=True), 0x5000000900000004),
        "first sample": (model.segment_start(3, 2), 384),
        "start index": (model.start_index(1, 3), 640),
    }
    for name, (value, wanted) in expected.items():
        if value != wanted:
            problems.append("%s 0x%X, not 0x%X" % (name, value, wanted))

    real = np.zeros(model.POINTS, dtype=np.int64)
    imag = np.zeros(model.POINTS, dtype=np.int64)
    real[3], imag[3], real[515], imag[515] = 1, -2, 0x1234, -32768
    beats = model.lag_beats(real, imag)
    if beats[3] != 0x8000_1234_FFFE_0001 or any(beats[j] for j in range(model.HALF) if j != 3):
        problems.append("lag beat 3 is 0x%016X" % beats[3])

    code = model.pack_code_words(*model.code_bins_from_code(model.frank_code()))
    if code[0] != 0x00007FFF_00007FFF:
        problems.append("code word 0 is 0x%016X" % code[0])

    sample_i = np.array([[1, -1, 127, -128]])
    sample_q = np.array([[-2, 3, -128, 0]])
    word = model.pack_sample_words(sample_i, sample_q)[0]
    if word != 0x0080_807F_03FF_FE01:
        problems.append("sample word is 0x%016X" % word)
    back_i, back_q = model.unpack_sample_words([word])
    if not (np.array_equal(back_i, sample_i) and np.array_equal(back_q, sample_q)):
        problems.append("sample word unpacks to %s %s" % (back_i, back_q))
    return problems


def derotation_problems():
    problems = []
    frequency = 0x0040_1234
    n = np.arange(4096)
    sample_i, sample_q = delayed_code(100, 0, count=4096)
    turn = ((n.astype(np.int64) * frequency) & 0xFFFFFFFF) / 2 ** 32
    rotated = (sample_i + 1j * sample_q) * np.exp(2j * np.pi * turn)
    rotated_i = np.floor(rotated.real + 0.5).astype(np.int64)
    rotated_q = np.floor(rotated.imag + 0.5).astype(np.int64)
    back_i, back_q = model.derotate(rotated_i, rotated_q, frequency)
    error = np.max(np.hypot(back_i - sample_i, back_q - sample_q))
    if error > 3:
        problems.append("derotation leaves an error of %.1f" % error)

    # xi 100 at phase a quarter turn: y = x e^(-j pi/2), with cos10 = 0 and sin10 = 511
    yi, yq = model.derotate(np.array([0, 100]), np.array([0, 0]), 1 << 30)
    if (int(yi[1]), int(yq[1])) != (0, -100):
        problems.append("quarter turn gives %d%+dj" % (yi[1], yq[1]))
    return problems


def literal_correlation(frame, code, scale_forward, scale_inverse, width):
    def sat16(value):
        return max(-32768, min(32767, value))

    def rounded(value, shift):
        return (value + (1 << (shift - 1))) >> shift if shift else value

    amplitude = (1 << (width - 1)) - 1
    table = [math.floor(amplitude * math.cos(2 * math.pi * i / 1024) + 0.5) for i in range(257)]

    def cos(e):
        return table[e] if e <= 256 else -table[512 - e]

    def sin(e):
        return table[256 - e] if e <= 256 else table[e - 256]

    x = list(frame)
    for s in range(10):
        h = 512 >> s
        sc = (scale_forward >> s) & 1
        for p in range(1024):
            if p % (2 * h) >= h:
                continue
            q = p + h
            e = (p % h) << s
            wr, wi = cos(e), -sin(e)
            sr, si = x[p][0] + x[q][0], x[p][1] + x[q][1]
            dr, di = x[p][0] - x[q][0], x[p][1] - x[q][1]
            tr, ti = dr * wr - di * wi, dr * wi + di * wr
            x[p] = (sat16((sr + sc) >> sc), sat16((si + sc) >> sc))
            x[q] = (sat16(rounded(tr, width - 1 + sc)), sat16(rounded(ti, width - 1 + sc)))

    for a in range(1024):
        cr, ci = code[model.bit_reverse(a, 10)]
        xr, xi = x[a]
        x[a] = (sat16((xr * cr + xi * ci + (1 << 14)) >> 15), sat16((xi * cr - xr * ci + (1 << 14)) >> 15))

    for s in range(10):
        h = 1 << s
        sc = (scale_inverse >> s) & 1
        for p in range(1024):
            if p % (2 * h) >= h:
                continue
            q = p + h
            e = (p % h) << (9 - s)
            wr, wi = cos(e), sin(e)
            tr, ti = x[q][0] * wr - x[q][1] * wi, x[q][0] * wi + x[q][1] * wr
            base = (x[p][0] << (width - 1), x[p][1] << (width - 1))
            shift = width - 1 + sc
            x[p] = (sat16(rounded(base[0] + tr, shift)), sat16(rounded(base[1] + ti, shift)))
            x[q] = (sat16(rounded(base[0] - tr, shift)), sat16(rounded(base[1] - ti, shift)))
    return x


def literal_problems(width):
    sample_i, sample_q = delayed_code(70, 613, phase=2.1)
    sample_i[::7] -= 3
    code_real, code_imag = model.code_bins_from_code(model.frank_code())
    frame = [(int(i) << 7, int(q) << 7) for i, q in zip(sample_i, sample_q)]
    code = list(zip(code_real.tolist(), code_imag.tolist()))
    problems = []
    for scale_forward, scale_inverse in ((0x01F, 0x3FE), (0x2A5, 0x0F3)):
        expected = literal_correlation(frame, code, scale_forward, scale_inverse, width)
        real, imag = model.correlate(sample_i << 7, sample_q << 7, code_real, code_imag,
                                     scale_forward, scale_inverse, width)
        mismatches = sum(1 for lag in range(1024) if (int(real[lag]), int(imag[lag])) != expected[lag])
        if mismatches:
            problems.append("width %d schedules 0x%03X 0x%03X: %d lags differ"
                            % (width, scale_forward, scale_inverse, mismatches))
    return problems


# tests

def test_rounding_of_negative_half():
    assert int(model.round_shift(np.int64(-3), 1)) == -1
    assert int(model.round_shift(np.int64(3), 1)) == 2
    assert int(model.round_shift(np.int64(-5), 2)) == -1
    assert int(model.round_shift(np.int64(-6), 2)) == -1


def test_twiddle_tables():
    for width in WIDTHS:
        amplitude = (1 << (width - 1)) - 1
        cos, sin = model.twiddles(width)
        assert cos[0] == amplitude and sin[0] == 0
        assert cos[256] == 0 and sin[256] == amplitude
        assert cos[511] == -sin[255]
        radius = np.hypot(cos, sin)
        assert np.max(np.abs(radius - amplitude)) < 1.0

        # no entry lies near a rounding tie, where a double-precision cosine could differ
        margin = min(abs((amplitude * math.cos(2 * math.pi * i / 1024)) % 1 - 0.5) for i in range(257))
        assert margin > 1e-6, "width %d table margin %g" % (width, margin)


def test_code_spectrum():
    real, imag = model.code_bins_from_code(model.frank_code())
    magnitude = np.hypot(real, imag)
    assert np.max(np.abs(magnitude - 32768)) < 2
    words = model.pack_code_words(real, imag)
    back_real, back_imag = model.unpack_code_words(words)
    assert np.array_equal(back_real, real) and np.array_equal(back_imag, imag)


def test_correlation_matches_floating_point():
    problems = []
    for width in WIDTHS:
        problems += correlation_problems(width)
    assert not problems, problems


def test_correlation_check_rejects_wrong_twiddle_sign():
    def flipped(width=None):
        cos, sin = original(width)
        return cos, -sin

    original = model.twiddles
    with replaced("twiddles", flipped):
        assert correlation_problems(16)


def test_reflector_stays_in_fiber_bin():
    assert not segment_problems()


def test_segment_check_rejects_wrong_start_index():
    with replaced("segment_start", lambda channel, sequence: 128 * channel + 512 * (sequence - 2) + 1):
        assert segment_problems()


def test_saturation_sets_flag():
    assert not saturation_problems(0x3FE, False)
    assert not saturation_problems(0x1FE, True)


def test_saturation_check_rejects_lost_flag():
    def silent(values, bits):
        clamped, _ = original(values, bits)
        return clamped, False

    original = model.saturate
    with replaced("saturate", silent):
        assert saturation_problems(0x1FE, True)


def test_framing_fields():
    assert not framing_problems()


def test_framing_check_rejects_swapped_fields():
    def swapped(channel, sequence):
        return (model.HEADER_TAG << 60) | (sequence << 56) | (channel << 32) | model.start_index(channel, sequence)

    with replaced("header_beat", swapped):
        assert framing_problems()


def test_derotation():
    assert not derotation_problems()


def test_derotation_check_rejects_wrong_direction():
    original = model.nco_tables

    def conjugated():
        cos, sin = original()
        return cos, -sin

    with replaced("nco_tables", conjugated):
        assert derotation_problems()


def test_matches_literal_reading():
    problems = []
    for width in (12, 16, 18):
        problems += literal_problems(width)
    assert not problems, problems


def test_literal_check_rejects_truncation():
    with replaced("round_shift", lambda values, shift: values >> shift):
        assert literal_problems(16)


def main():
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
            passed += 1
            print("pass  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
