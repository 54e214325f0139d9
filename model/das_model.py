import math

import numpy as np

TWIDDLE_WIDTH = 12

POINTS = 1024
HALF = 512
STAGES = 10
CHANNELS = 4
SEGMENT_STAGGER = 128
HEADER_TAG = 0xA
TRAILER_TAG = 0x5


def saturate(values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clamped = np.clip(values, low, high)
    return clamped, bool(np.any(clamped != values))


def round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# tables

def quarter_table(amplitude):
    return [math.floor(amplitude * math.cos(2 * math.pi * i / POINTS) + 0.5) for i in range(257)]


def half_turn(table):
    cos = [table[e] if e <= 256 else -table[512 - e] for e in range(HALF)]
    sin = [table[256 - e] if e <= 256 else table[e - 256] for e in range(HALF)]
    return np.array(cos, dtype=np.int64), np.array(sin, dtype=np.int64)


def twiddles(width=None):
    width = TWIDDLE_WIDTH if width is None else width
    return half_turn(quarter_table((1 << (width - 1)) - 1))


def nco_tables():
    # the second half turn is the first one negated
    cos, sin = half_turn(quarter_table(511))
    return np.concatenate([cos, -cos]), np.concatenate([sin, -sin])


# nco derotation

def derotate(sample_i, sample_q, frequency):
    count = len(sample_i)
    phase = (np.arange(count, dtype=np.int64) * (frequency & 0xFFFFFFFF)) & 0xFFFFFFFF
    index = phase >> 22
    cos, sin = nco_tables()
    c = cos[index]
    s = sin[index]
    xi = np.asarray(sample_i, dtype=np.int64)
    xq = np.asarray(sample_q, dtype=np.int64)
    yi, _ = saturate((xi * c + xq * s + 256) >> 9, 8)
    yq, _ = saturate((xq * c - xi * s + 256) >> 9, 8)
    return yi, yq


# code spectrum

def frank_code():
    chip = np.arange(POINTS)
    row = chip // 32
    column = chip % 32
    return np.exp(2j * np.pi * ((row * column) % 32) / 32)


def code_bins_from_code(code):
    spectrum = np.fft.fft(code) * (1 << 15) / 32
    real, _ = saturate(np.floor(spectrum.real + 0.5).astype(np.int64), 16)
    imag, _ = saturate(np.floor(spectrum.imag + 0.5).astype(np.int64), 16)
    return real, imag


def pack_code_words(real, imag):
    words = []
    for w in range(HALF):
        low = (int(real[w]) & 0xFFFF) | ((int(imag[w]) & 0xFFFF) << 16)
        high = (int(real[w + HALF]) & 0xFFFF) | ((int(imag[w + HALF]) & 0xFFFF) << 16)
        words.append(low | (high << 32))
    return words


def unpack_code_words(words):
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    for w, word in enumerate(words):
        for half in range(2):
            bin_word = (word >> (32 * half)) & 0xFFFFFFFF
            real[w + HALF * half] = to_signed(bin_word, 16)
            imag[w + HALF * half] = to_signed(bin_word >> 16, 16)
    return real, imag


# transforms

def butterfly_pairs(span):
    p = np.arange(POINTS).reshape(-1, 2 * span)[:, :span].ravel()
    return p, p + span


def forward_transform(real, imag, schedule, width=None, flags=None):
    width = TWIDDLE_WIDTH if width is None else width
    cos, sin = twiddles(width)
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(STAGES):
        span = HALF >> stage
        scale = (schedule >> stage) & 1
        p, q = butterfly_pairs(span)
        exponent = (p % span) << stage
        wr = cos[exponent]
        wi = -sin[exponent]

        sum_re = real[p] + real[q]
        sum_im = imag[p] + imag[q]
        diff_re = real[p] - real[q]
        diff_im = imag[p] - imag[q]
        t_re = diff_re * wr - diff_im * wi
        t_im = diff_re * wi + diff_im * wr

        shift = width - 1 + scale
        results = [
            saturate(round_shift(sum_re, scale), 16),
            saturate(round_shift(sum_im, scale), 16),
            saturate(round_shift(t_re, shift), 16),
            saturate(round_shift(t_im, shift), 16),
        ]
        real[p], imag[p], real[q], imag[q] = (value for value, _ in results)
        if flags is not None and any(flag for _, flag in results):
            flags.append("forward %d" % stage)
    return real, imag


def spectral_multiply(real, imag, code_real, code_imag, flags=None):
    address = np.arange(POINTS)
    bins = np.array([bit_reverse(a, STAGES) for a in address])
    cr = code_real[bins]
    ci = code_imag[bins]
    xr = np.asarray(real, dtype=np.int64)
    xi = np.asarray(imag, dtype=np.int64)
    out_re, flag_re = saturate((xr * cr + xi * ci + (1 << 14)) >> 15, 16)
    out_im, flag_im = saturate((xi * cr - xr * ci + (1 << 14)) >> 15, 16)
    if flags is not None and (flag_re or flag_im):
        flags.append("multiply")
    return out_re, out_im


def inverse_transform(real, imag, schedule, width=None, flags=None):
    width = TWIDDLE_WIDTH if width is None else width
    cos, sin = twiddles(width)
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(STAGES):
        span = 1 << stage
        scale = (schedule >> stage) & 1
        p, q = butterfly_pairs(span)
        exponent = (p % span) << (STAGES - 1 - stage)
        wr = cos[exponent]
        wi = sin[exponent]

        t_re = real[q] * wr - imag[q] * wi
        t_im = real[q] * wi + imag[q] * wr
        base_re = real[p] << (width - 1)
        base_im = imag[p] << (width - 1)

        shift = width - 1 + scale
        results = [
            saturate(round_shift(base_re + t_re, shift), 16),
            saturate(round_shift(base_im + t_im, shift), 16),
            saturate(round_shift(base_re - t_re, shift), 16),
            saturate(round_shift(base_im - t_im, shift), 16),
        ]
        real[p], imag[p], real[q], imag[q] = (value for value, _ in results)
        if flags is not None and any(flag for _, flag in results):
            flags.append("inverse %d" % stage)
    return real, imag


def correlate(frame_real, frame_imag, code_real, code_imag, scale_forward, scale_inverse, width=None, flags=None):
    real, imag = forward_transform(frame_real, frame_imag, scale_forward, width, flags)
    real, imag = spectral_multiply(real, imag, code_real, code_imag, flags)
    return inverse_transform(real, imag, scale_inverse, width, flags)


# segments and framing

def segment_start(channel, sequence):
    return SEGMENT_STAGGER * channel + HALF * (sequence - 2)


def start_index(channel, sequence):
    return (SEGMENT_STAGGER * channel + HALF * sequence) % POINTS


def header_beat(channel, sequence):
    return (HEADER_TAG << 60) | (channel << 56) | ((sequence & 0xFFFF) << 32) | start_index(channel, sequence)


def trailer_beat(channel, sequence, saturated, late=False, code_miss=False):
    status = (int(code_miss) << 2) | (int(late) << 1) | int(saturated)
    return (TRAILER_TAG << 60) | (channel << 56) | ((sequence & 0xFFFF) << 32) | status


def lag_beats(real, imag):
    beats = []
    for j in range(HALF):
        beat = 0
        for position, value in enumerate((real[j], imag[j], real[j + HALF], imag[j + HALF])):
            beat |= (int(value) & 0xFFFF) << (16 * position)
        beats.append(beat)
    return beats


def split_scale(scale_word):
    return scale_word & 0x3FF, (scale_word >> 16) & 0x3FF


class Trace:
    def __init__(self, channel, sequence, real, imag, flags):
        self.channel = channel
        self.sequence = sequence
        self.start = start_index(channel, sequence)
        self.real = real
        self.imag = imag
        self.flags = flags
        self.saturated = bool(flags)

    def beats(self):
        return ([header_beat(self.channel, self.sequence)]
                + lag_beats(self.real, self.imag)
                + [trailer_beat(self.channel, self.sequence, self.saturated)])

    def peak(self):
        magnitude = np.hypot(self.real, self.imag)
        lag = int(np.argmax(magnitude))
        return lag, float(magnitude[lag])


def channel_traces(sample_i, sample_q, code_words, scale_word, frequency, channel, sequences, width=None):
    derotated_i, derotated_q = derotate(sample_i, sample_q, frequency)
    code_real, code_imag = unpack_code_words(code_words)
    scale_forward, scale_inverse = split_scale(scale_word)
    traces = []
    for sequence in sequences:
        first = segment_start(channel, sequence)
        if first < 0 or first + POINTS > len(derotated_i):
            raise ValueError("segment %d of channel %d lies outside the samples" % (sequence, channel))
        frame_real = derotated_i[first:first + POINTS] << 7
        frame_imag = derotated_q[first:first + POINTS] << 7
        flags = []
        real, imag = correlate(frame_real, frame_imag, code_real, code_imag,
                               scale_forward, scale_inverse, width, flags)
        traces.append(Trace(channel, sequence, real, imag, flags))
    return traces


# sample bus

def pack_sample_words(sample_i, sample_q):
    words = []
    for n in range(sample_i.shape[0]):
        word = 0
        for fiber in range(CHANNELS):
            lane = (int(sample_i[n, fiber]) & 0xFF) | ((int(sample_q[n, fiber]) & 0xFF) << 8)
            word |= lane << (16 * fiber)
        words.append(word)
    return words


def unpack_sample_words(words):
    sample_i = np.zeros((len(words), CHANNELS), dtype=np.int64)
    sample_q = np.zeros((len(words), CHANNELS), dtype=np.int64)
    for n, word in enumerate(words):
        for fiber in range(CHANNELS):
            sample_i[n, fiber] = to_signed(word >> (16 * fiber), 8)
            sample_q[n, fiber] = to_signed(word >> (16 * fiber + 8), 8)
    return sample_i, sample_q
