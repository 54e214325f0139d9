#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import das_model as model

SAMPLES = 4096
TRACES = 6
FIRST_SEQUENCE = 2
SAMPLE_RATE_HZ = 5.0e6

# reflectors of each fiber: (delay in samples, amplitude in 8-bit units)
WORKLOAD_REFLECTORS = [
    [(37, 100.0), (212, 14.0), (650, 8.0)],
    [(100, 40.0), (455, 25.0), (901, 12.0)],
    [(300, 45.0), (310, 25.0), (777, 12.0)],
    [(5, 20.0), (512, 10.0), (1000, 6.0)],
]
WORKLOAD_OFFSET_HZ = [1200.0, -2700.0, 450.0, 3900.0]
WORKLOAD_NOISE = 1.0
WORKLOAD_SEED = 20240

WORKLOAD_SCALE = [0x03FE001F, 0x03FC001F, 0x03F8003F, 0x03FC000F]

# the unscaled inverse stages of the workload are the first ones, so clearing
# inverse bit 9 overflows the last stage alone
SATURATE_SCALE = [scale & ~(1 << 25) for scale in WORKLOAD_SCALE]

REFLECTOR_DELAY = 100
REFLECTOR_AMPLITUDE = 96.0
REFLECTOR_SCALE = 0x03FE001F


def frequency_word(offset_hz):
    return int(round(offset_hz / SAMPLE_RATE_HZ * 2 ** 32)) & 0xFFFFFFFF


def fiber_signal(reflectors, frequency, noise, generator):
    code = model.frank_code()
    n = np.arange(SAMPLES)
    signal = np.zeros(SAMPLES, dtype=complex)
    for delay, amplitude in reflectors:
        phase = generator.uniform(0, 2 * np.pi)
        signal += amplitude * np.exp(1j * phase) * code[(n - delay) % model.POINTS]

    # drift as the nco will see it, so that frequency cancels it
    drift = ((n.astype(np.int64) * frequency) & 0xFFFFFFFF) / 2 ** 32
    signal *= np.exp(2j * np.pi * drift)

    if noise:
        gauss = [generator.gauss(0.0, noise) for _ in range(2 * SAMPLES)]
        signal += np.array(gauss[0::2]) + 1j * np.array(gauss[1::2])
    sample_i = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    sample_q = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return sample_i, sample_q


def workload_samples():
    # python's own generator, whose sequence does not change between numpy releases
    generator = random.Random(WORKLOAD_SEED)
    sample_i = np.zeros((SAMPLES, model.CHANNELS), dtype=np.int64)
    sample_q = np.zeros((SAMPLES, model.CHANNELS), dtype=np.int64)
    frequencies = [frequency_word(offset) for offset in WORKLOAD_OFFSET_HZ]
    for fiber in range(model.CHANNELS):
        sample_i[:, fiber], sample_q[:, fiber] = fiber_signal(
            WORKLOAD_REFLECTORS[fiber], frequencies[fiber], WORKLOAD_NOISE, generator)
    return sample_i, sample_q, frequencies


def reflector_samples():
    code = model.frank_code()
    n = np.arange(SAMPLES)
    signal = REFLECTOR_AMPLITUDE * code[(n - REFLECTOR_DELAY) % model.POINTS]
    lane_i = np.floor(signal.real + 0.5).astype(np.int64)
    lane_q = np.floor(signal.imag + 0.5).astype(np.int64)
    sample_i = np.repeat(lane_i[:, None], model.CHANNELS, axis=1)
    sample_q = np.repeat(lane_q[:, None], model.CHANNELS, axis=1)
    return sample_i, sample_q, [0] * model.CHANNELS


def configurations():
    code_words = model.pack_code_words(*model.code_bins_from_code(model.frank_code()))
    workload_i, workload_q, workload_frequencies = workload_samples()
    reflector_i, reflector_q, reflector_frequencies = reflector_samples()
    return {
        "workload": (workload_i, workload_q, code_words, WORKLOAD_SCALE, workload_frequencies),
        "saturate": (workload_i, workload_q, code_words, SATURATE_SCALE, workload_frequencies),
        "reflector": (reflector_i, reflector_q, code_words, [REFLECTOR_SCALE] * model.CHANNELS,
                      reflector_frequencies),
    }


def run_configuration(sample_i, sample_q, code_words, scales, frequencies, width):
    sequences = range(FIRST_SEQUENCE, FIRST_SEQUENCE + TRACES)
    return [model.channel_traces(sample_i[:, k], sample_q[:, k], code_words, scales[k], frequencies[k],
                                 k, sequences, width)
            for k in range(model.CHANNELS)]


def check_configuration(name, traces):
    problems = []
    for channel_traces in traces:
        for trace in channel_traces:
            lag, magnitude = trace.peak()
            where = "%s channel %d sequence %d" % (name, trace.channel, trace.sequence)
            if name == "workload" and trace.saturated:
                problems.append("%s saturated in %s" % (where, ", ".join(trace.flags)))
            if name == "workload" and magnitude < 16384:
                problems.append("%s peak only %.0f" % (where, magnitude))
            if name == "workload" and (lag + trace.start) % model.POINTS != WORKLOAD_REFLECTORS[trace.channel][0][0]:
                problems.append("%s peak in fiber bin %d" % (where, (lag + trace.start) % model.POINTS))
            if name == "saturate" and trace.flags != ["inverse 9"]:
                problems.append("%s saturated in %s, not in the last stage alone" % (where, trace.flags))
            if name == "reflector":
                if (lag + trace.start) % model.POINTS != REFLECTOR_DELAY:
                    problems.append("%s peak in fiber bin %d" % (where, (lag + trace.start) % model.POINTS))
                if trace.saturated:
                    problems.append("%s saturated" % where)
    return problems


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_configuration(folder, sample_i, sample_q, code_words, scales, frequencies, traces):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "samples.hex"), model.pack_sample_words(sample_i, sample_q), 16)
    write_lines(os.path.join(folder, "code.hex"), code_words, 16)
    config = []
    for k in range(model.CHANNELS):
        config += [scales[k], frequencies[k]]
    write_lines(os.path.join(folder, "config.hex"), config, 8)
    for k, channel_traces in enumerate(traces):
        beats = [beat for trace in channel_traces for beat in trace.beats()]
        write_lines(os.path.join(folder, "trace%d.hex" % k), beats, 16)


def peak_table(name, traces):
    rows = []
    for channel_traces in traces:
        for trace in channel_traces:
            lag, magnitude = trace.peak()
            rows.append((name, trace.channel, trace.sequence, trace.start, lag,
                         (lag + trace.start) % model.POINTS, magnitude, ", ".join(trace.flags) or "none"))
    return rows


def peak_summary(rows):
    summary = []
    for name, channel in dict.fromkeys((row[0], row[1]) for row in rows):
        group = [row for row in rows if row[0] == name and row[1] == channel]
        lags = " ".join(str(lag) for lag in dict.fromkeys(row[4] for row in group))
        bins = " ".join(str(fiber_bin) for fiber_bin in dict.fromkeys(row[5] for row in group))
        magnitudes = "%.0f to %.0f" % (min(row[6] for row in group), max(row[6] for row in group))
        stages = " ".join(dict.fromkeys(row[7] for row in group))
        summary.append((name, channel, lags, bins, magnitudes, stages))
    return summary


README = """\
Test cases
==========

These files are generated by ``{command}`` with ``TWIDDLE_WIDTH`` = {width}. They are not edited by hand, and they are rewritten whenever the reference model changes.

Each folder holds one configuration of ``das_top``. Every data file is plain hex for ``$readmemh``, one word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Contents
   * - ``samples.hex``
     - {samples}
     - ``smp_data`` of sample index n on line n (fiber k in bits [16k+15:16k], I in the low byte)
   * - ``code.hex``
     - 512
     - code word w on line w (bin w in [31:0], bin w + 512 in [63:32])
   * - ``config.hex``
     - 8
     - ``SCALE`` and ``FREQ`` of channel 0, then of channels 1 to 3
   * - ``trace0.hex`` to ``trace3.hex``
     - 514 x {traces}
     - the trace stream of channel k for sequence numbers {first} to {last}, each as header, 512 lag beats and trailer

The expected traces assume that the code memory, ``SCALE``, ``FREQ`` and ``CONTROL`` = 0xF are written before sample 0 is popped, that samples arrive at the nominal rate, and that the sink never drops a trace. Trailers carry the saturated and code-miss bits as the model computes them, with the late bit 0.

The code is the 1,024-chip Frank code (chip 32a + b has phase 2 pi ab / 32), and ``code.hex`` holds its DFT divided by 32, at 2^15 for unit magnitude, rounded half up. Fiber signals are the code delayed by each reflector's delay in samples, so a reflector at delay d appears at lag (d - s) mod 1024 of a trace with start index s.

Configurations
--------------

``workload``
   Every fiber carries three reflectors with different delays, amplitudes and phases, a frequency offset and Gaussian noise of {noise} LSB rms a part, rounded to 8 bits. Fiber 0 is near full scale. ``FREQ`` cancels each offset. The schedules scale 14, 13, 13 and 12 of the 20 stages for fibers 0 to 3, after their main amplitudes, so that every main peak lands between about 60% and 80% of full scale and nothing saturates. The unscaled inverse stages are the first ones. Channels 2 and 3 also move the boundary of the forward schedule, so the channels differ in both fields.

``saturate``
   The samples, code and ``FREQ`` of ``workload``, with bit 9 of every inverse schedule cleared. The last inverse stage then saturates in every trace, and no earlier stage does, so every trailer carries the saturated bit.

``reflector``
   One reflector at delay {delay} on every fiber, amplitude {amplitude:.0f}, no offset and no noise. Every trace of every channel peaks in fiber bin (lag + s) mod 1024 = {delay}.

.. list-table:: Schedules and frequency words
   :header-rows: 1

   * - Configuration
     - Channel
     - ``SCALE``
     - ``FREQ``
{config_rows}

The strongest lag of every trace is given below as the model computes it. Its lag alternates between the even and odd sequence numbers because the start index moves by 512.

.. list-table:: Strongest lag, sequences {first} to {last}
   :header-rows: 1

   * - Configuration
     - Channel
     - Lags
     - Fiber bin
     - Magnitude
     - Saturated in
{peak_rows}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--twiddle-width", type=int, default=model.TWIDDLE_WIDTH)
    arguments = parser.parse_args()
    width = arguments.twiddle_width
    if not 12 <= width <= 18:
        parser.error("twiddle width must lie in 12 to 18")

    config_rows = []
    peak_rows = []
    problems = []
    for name, (sample_i, sample_q, code_words, scales, frequencies) in configurations().items():
        traces = run_configuration(sample_i, sample_q, code_words, scales, frequencies, width)
        problems += check_configuration(name, traces)
        write_configuration(os.path.join(arguments.out, name), sample_i, sample_q, code_words,
                            scales, frequencies, traces)
        for k in range(model.CHANNELS):
            config_rows.append((name, k, "0x%08X" % scales[k], "0x%08X" % frequencies[k]))
        peak_rows += peak_table(name, traces)

    command = "python3 model/generate_cases.py --out %s" % arguments.out
    if width != model.TWIDDLE_WIDTH:
        command += " --twiddle-width %d" % width
    text = README.format(
        command=command, width=width, samples=SAMPLES, traces=TRACES, first=FIRST_SEQUENCE,
        last=FIRST_SEQUENCE + TRACES - 1, noise=WORKLOAD_NOISE, delay=REFLECTOR_DELAY,
        amplitude=REFLECTOR_AMPLITUDE,
        config_rows="\n".join(table_row(row) for row in config_rows),
        peak_rows="\n".join(table_row(row) for row in peak_summary(peak_rows)))
    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(text)

    for row in peak_rows:
        print("%-9s channel %d sequence %d start %4d lag %4d bin %4d peak %7.0f saturated %s" % row)
    for problem in problems:
        print("problem: %s" % problem)
    return 1 if problems else 0


def table_row(cells):
    lines = []
    for index, cell in enumerate(cells):
        lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
