#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import das_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# cycles after issue, as das_sequencer, das_butterfly and das_channel time them:
# bank and raw-buffer pins are driven at issue + 1, the read data register
# feeds the first butterfly stage at issue + 3, four stages later the write
# data register holds the result at issue + 8, when the write pins are driven,
# and lag_data holds the beat at issue + 9
READ_PINS = 1
OPERAND = 3
RESULT = 8
WRITE_PINS = 8
LAG_BEAT = 9

# a result taken from the write data register into the first butterfly stage
FEEDBACK = RESULT - OPERAND

TRACE_CYCLES = 11776
WORD_BITS = 32

MULTIPLY = model.STAGES
LAST = 2 * model.STAGES


def stage_name(stage):
    if stage < model.STAGES:
        return "forward %d" % stage
    if stage == MULTIPLY:
        return "multiply"
    return "inverse %d" % (stage - MULTIPLY - 1)


def span(stage):
    if stage < model.STAGES:
        return model.HALF >> stage
    return 1 << (stage - MULTIPLY - 1)


def bank(address):
    return bin(address).count("1") & 1


class Operation:
    def __init__(self, unit, stage, addresses, write):
        self.unit = unit
        self.stage = stage
        self.addresses = addresses
        self.write = write
        self.sources = []
        self.issue = None
        self.results = None
        self.operands = {}
        self.lag = None


# pass structure

def pass_plan(radix2, fuse_last):
    forward = [(s,) for s in range(model.STAGES)] if radix2 else [(0, 1), (2, 3), (4, 5), (6, 7), (8, 9)]
    inverse = [(s,) for s in range(model.STAGES)] if radix2 else [(0, 1), (2, 3), (4, 5), (6, 7), (8,), (9,)]
    if fuse_last:
        inverse = [(0, 1), (2, 3), (4, 5), (6, 7), (8, 9)]
    return forward, [tuple(MULTIPLY + 1 + s for s in stages) for stages in inverse]


def read_sources(operation, producers):
    for address in operation.addresses:
        if operation.stage == 0:
            operation.sources.append(("raw", address))
        elif address in producers:
            operation.sources.append(("feedback", producers[address], address))
        else:
            operation.sources.append(("bank", address))


def single_pass(stage, producers):
    low, high = model.butterfly_pairs(span(stage))
    operations = []
    for p, q in zip(low.tolist(), high.tolist()):
        operation = Operation("butterfly", stage, (p, q), stage != LAST)
        read_sources(operation, producers)
        if stage == LAST:
            operation.lag = p
        operations.append(operation)
    return [operations]


def fused_pass(first, second, producers):
    first_span = span(first)
    second_span = span(second)
    groups = []
    for base in range(model.POINTS):
        if base & (first_span | second_span):
            continue
        words = sorted({base, base + first_span, base + second_span, base + first_span + second_span})
        leading = []
        results = {}
        for address in words:
            if not address & first_span:
                operation = Operation("butterfly", first, (address, address + first_span), False)
                read_sources(operation, producers)
                leading.append(operation)
                results[address] = operation
                results[address + first_span] = operation
        trailing = []
        for address in words:
            if not address & second_span:
                operation = Operation("butterfly", second, (address, address + second_span), second != LAST)
                read_sources(operation, results)
                if second == LAST:
                    operation.lag = address
                trailing.append(operation)
        groups.append((leading, trailing))
    return groups


def arrange(groups, pattern, count):
    if pattern == "pipelined":
        # each group's first-stage pair, then the second-stage pair of the group before
        order = list(groups[0][0])
        for (leading, _), (_, trailing) in zip(groups[1:], groups):
            order += leading + trailing
        return [order + groups[-1][1]]

    # a block of groups: their first-stage butterflies, then their second-stage ones
    blocks = []
    for start in range(0, len(groups), count):
        chunk = groups[start:start + count]
        blocks.append([op for leading, _ in chunk for op in leading] + [op for _, trailing in chunk for op in trailing])
    return blocks


def build(radix2, fuse_last, joined, pattern, count, assumed_feedback, across):
    forward, inverse = pass_plan(radix2, fuse_last)
    passes = []

    for stages in forward:
        if len(stages) == 1:
            passes.append((stage_name(stages[0]), single_pass(stages[0], {}), False))
        else:
            passes.append(("%s and %d" % (stage_name(stages[0]), stages[1]), fused_pass(stages[0], stages[1], {}), True))

    multiply = []
    for address in range(model.POINTS):
        operation = Operation("multiplier" if joined else "butterfly", MULTIPLY, (address,), not joined)
        operation.sources.append(("bank", address))
        multiply.append(operation)
    passes.append(("multiply", [multiply], False))
    products = {op.addresses[0]: op for op in multiply} if joined else {}

    for number, stages in enumerate(inverse):
        producers = products if number == 0 else {}
        if len(stages) == 1:
            passes.append((stage_name(stages[0]), single_pass(stages[0], producers), False))
        else:
            name = "%s and %d" % (stage_name(stages[0]), stages[1] - MULTIPLY - 1)
            passes.append((name, fused_pass(stages[0], stages[1], producers), True))

    # fused passes of one transform may share their boundary blocks
    if across:
        merged = []
        for name, content, fused in passes:
            if fused and merged and merged[-1][2]:
                merged[-1] = (merged[-1][0] + " / " + name, merged[-1][1] + content, True)
            else:
                merged.append((name, content, fused))
        passes = merged
    passes = [(name, arrange(content, pattern, count) if fused else content) for name, content, fused in passes]

    # list scheduling, one issue a unit a cycle, in program order
    cursor = {"butterfly": 0, "multiplier": 0}
    for name, blocks in passes:
        if name == "multiply" and joined:
            cursor["multiplier"] = cursor["butterfly"]
        for block in blocks:
            for operation in block:
                ready = cursor[operation.unit]
                for source in operation.sources:
                    if source[0] == "feedback":
                        ready = max(ready, source[1].issue + assumed_feedback)
                operation.issue = ready
                cursor[operation.unit] = ready + 1
    return passes


def operations_of(passes):
    return [op for _, blocks in passes for block in blocks for op in block]


# checks

def check(passes, held_claim):
    problems = []
    operations = operations_of(passes)

    # one issue a unit a cycle
    issued = {}
    for operation in operations:
        key = (operation.unit, operation.issue)
        if key in issued:
            problems.append("%s issues twice in cycle %d (%s and %s)" % (operation.unit, operation.issue, stage_name(issued[key].stage), stage_name(operation.stage)))
        issued[key] = operation

    # bank and raw-buffer ports
    reads = {}
    writes = {}
    raw = {}
    for operation in operations:
        for source in operation.sources:
            if source[0] == "bank":
                reads.setdefault((operation.issue + READ_PINS, bank(source[1])), []).append(source[1])
            elif source[0] == "raw":
                raw.setdefault((operation.issue + READ_PINS, source[1] >> 9), []).append(source[1])
        if operation.write:
            for address in operation.addresses:
                writes.setdefault((operation.issue + WRITE_PINS, bank(address)), []).append(address)
    for (cycle, number), addresses in sorted(reads.items()):
        if len(addresses) > 1:
            problems.append("bank %d read %d times in cycle %d (addresses %s)" % (number, len(addresses), cycle, addresses))
    for (cycle, number), addresses in sorted(writes.items()):
        if len(addresses) > 1:
            problems.append("bank %d written %d times in cycle %d (addresses %s)" % (number, len(addresses), cycle, addresses))
        for address in addresses:
            for other in reads.get((cycle, number), []):
                if other >> 1 == address >> 1:
                    problems.append("bank %d row %d read and written in cycle %d" % (number, address >> 1, cycle))
    for (cycle, number), addresses in sorted(raw.items()):
        if len(addresses) > 1:
            problems.append("raw buffer %d read %d times in cycle %d" % (number, len(addresses), cycle))

    # register feedback
    consumed = {}
    for operation in operations:
        for source in operation.sources:
            if source[0] != "feedback":
                continue
            producer = source[1]
            key = (id(producer), source[2])
            if key in consumed:
                problems.append("result %d of %s used twice" % (source[2], stage_name(producer.stage)))
            consumed[key] = operation
            if operation.issue - producer.issue < FEEDBACK:
                problems.append("%s at cycle %d takes address %d from %s issued at cycle %d, %d cycles before, but the write data register holds it only %d cycles after issue"
                                % (stage_name(operation.stage), operation.issue, source[2], stage_name(producer.stage), producer.issue,
                                   operation.issue - producer.issue, FEEDBACK))
    for operation in operations:
        if operation.write or operation.lag is not None:
            continue
        for address in operation.addresses:
            if (id(operation), address) not in consumed:
                problems.append("result %d of %s at cycle %d is neither written nor used" % (address, stage_name(operation.stage), operation.issue))

    # words waiting between the write data register and the first butterfly stage
    end = max(op.issue for op in operations) + LAG_BEAT + 2
    live = np.zeros(end + 1, dtype=np.int64)
    for operation in operations:
        for source in operation.sources:
            if source[0] == "feedback":
                taken = source[1].issue + RESULT
                used = operation.issue + OPERAND
                if used > taken:
                    live[taken + 1] += 1
                    live[used + 1] -= 1
    held = int(np.max(np.cumsum(live)))
    if held > held_claim:
        problems.append("%d words are held at once, more than the %d claimed" % (held, held_claim))

    # lag beats leave in order, one a cycle
    beats = sorted((op.issue + LAG_BEAT, op.lag) for op in operations if op.lag is not None)
    if [lag for _, lag in beats] != list(range(model.HALF)):
        problems.append("lag beats leave out of order")
    gaps = [b[0] - a[0] for a, b in zip(beats, beats[1:]) if b[0] - a[0] != 1]
    if gaps:
        problems.append("lag beats are not one a cycle (%d gaps)" % len(gaps))
    return problems, held, reads, writes, raw


def check_versions(passes):
    # each read must see exactly the write of the stage before it
    events = []
    for operation in operations_of(passes):
        for source in operation.sources:
            if source[0] == "bank":
                events.append((operation.issue + READ_PINS, 0, source[1], operation))
        if operation.write:
            for address in operation.addresses:
                events.append((operation.issue + WRITE_PINS, 1, address, operation))
    events.sort(key=lambda event: (event[0], event[1]))
    version = [-1] * model.POINTS
    problems = []
    for cycle, kind, address, operation in events:
        if kind == 0:
            if version[address] != operation.stage - 1:
                problems.append("%s at cycle %d reads address %d at cycle %d and finds %s's value instead of %s's"
                                % (stage_name(operation.stage), operation.issue, address, cycle,
                                   stage_name(version[address]) if version[address] >= 0 else "no stage", stage_name(operation.stage - 1)))
        else:
            version[address] = operation.stage
    return problems


# arithmetic, as the reference model computes each butterfly

def butterfly(stage, addresses, values, schedule_forward, schedule_inverse, cos, sin, width):
    p, q = addresses
    (pr, pi), (qr, qi) = values
    h = span(stage)
    if stage < model.STAGES:
        scale = (schedule_forward >> stage) & 1
        exponent = (p % h) << stage
        wr = cos[exponent]
        wi = -sin[exponent]
        diff_re = pr - qr
        diff_im = pi - qi
        t_re = diff_re * wr - diff_im * wi
        t_im = diff_re * wi + diff_im * wr
        shift = width - 1 + scale
        results = [
            model.saturate(model.round_shift(np.int64(pr + qr), scale), 16),
            model.saturate(model.round_shift(np.int64(pi + qi), scale), 16),
            model.saturate(model.round_shift(t_re, shift), 16),
            model.saturate(model.round_shift(t_im, shift), 16),
        ]
    else:
        s = stage - MULTIPLY - 1
        scale = (schedule_inverse >> s) & 1
        exponent = (p % h) << (model.STAGES - 1 - s)
        wr = cos[exponent]
        wi = sin[exponent]
        t_re = qr * wr - qi * wi
        t_im = qr * wi + qi * wr
        base_re = np.int64(pr) << (width - 1)
        base_im = np.int64(pi) << (width - 1)
        shift = width - 1 + scale
        results = [
            model.saturate(model.round_shift(base_re + t_re, shift), 16),
            model.saturate(model.round_shift(base_im + t_im, shift), 16),
            model.saturate(model.round_shift(base_re - t_re, shift), 16),
            model.saturate(model.round_shift(base_im - t_im, shift), 16),
        ]
    saturated = any(flag for _, flag in results)
    values = [int(value) for value, _ in results]
    return {p: (values[0], values[1]), q: (values[2], values[3])}, saturated


def product(address, value, code_real, code_imag):
    spectrum = model.bit_reverse(address, model.STAGES)
    cr = np.int64(code_real[spectrum])
    ci = np.int64(code_imag[spectrum])
    xr, xi = value
    out_re, flag_re = model.saturate((xr * cr + xi * ci + (1 << 14)) >> 15, 16)
    out_im, flag_im = model.saturate((xi * cr - xr * ci + (1 << 14)) >> 15, 16)
    return {address: (int(out_re), int(out_im))}, bool(flag_re or flag_im)


def simulate(passes, frame_real, frame_imag, code_real, code_imag, schedule_forward, schedule_inverse, width):
    # memory is read at the read pins and written at the write pins, so a
    # schedule that reads too early computes a wrong frame
    cos, sin = model.twiddles(width)
    memory = [None] * model.POINTS
    events = []
    for operation in operations_of(passes):
        events.append((operation.issue + READ_PINS, 0, operation))
        events.append((operation.issue + OPERAND, 1, operation))
        if operation.write:
            events.append((operation.issue + WRITE_PINS, 2, operation))
    events.sort(key=lambda event: (event[0], event[1]))

    snapshots = {}
    flags = set()
    lags = {}
    problems = []
    for cycle, kind, operation in events:
        if kind == 0:
            for source in operation.sources:
                if source[0] == "bank":
                    operation.operands[source[1]] = memory[source[1]]
                elif source[0] == "raw":
                    operation.operands[source[1]] = (int(frame_real[source[1]]), int(frame_imag[source[1]]))
        elif kind == 1:
            for source in operation.sources:
                if source[0] == "feedback":
                    results = source[1].results
                    if results is None:
                        problems.append("%s at cycle %d needs a result not yet computed" % (stage_name(operation.stage), operation.issue))
                        operation.operands[source[2]] = (0, 0)
                    else:
                        operation.operands[source[2]] = results[source[2]]
            values = [operation.operands[address] for address in operation.addresses]
            if any(value is None for value in values):
                problems.append("%s at cycle %d reads a word never written" % (stage_name(operation.stage), operation.issue))
                values = [value or (0, 0) for value in values]
            if operation.stage == MULTIPLY:
                operation.results, saturated = product(operation.addresses[0], values[0], code_real, code_imag)
            else:
                operation.results, saturated = butterfly(operation.stage, operation.addresses, values,
                                                         schedule_forward, schedule_inverse, cos, sin, width)
            if saturated:
                flags.add(operation.stage)
            snapshots.setdefault(operation.stage, {}).update(operation.results)
            if operation.lag is not None:
                lags[operation.lag] = operation.results
        else:
            for address, value in operation.results.items():
                memory[address] = value
    return snapshots, [stage_name(stage) for stage in sorted(flags)], lags, problems


def frame_arrays(snapshot):
    real = np.array([snapshot[a][0] for a in range(model.POINTS)], dtype=np.int64)
    imag = np.array([snapshot[a][1] for a in range(model.POINTS)], dtype=np.int64)
    return real, imag


def compare(passes, case, width):
    name, frame_real, frame_imag, code_real, code_imag, schedule_forward, schedule_inverse = case
    snapshots, flags, lags, problems = simulate(passes, frame_real, frame_imag, code_real, code_imag,
                                                schedule_forward, schedule_inverse, width)
    model_flags = []
    forward_real, forward_imag = model.forward_transform(frame_real, frame_imag, schedule_forward, width, model_flags)
    product_real, product_imag = model.spectral_multiply(forward_real, forward_imag, code_real, code_imag, model_flags)
    lag_real, lag_imag = model.inverse_transform(product_real, product_imag, schedule_inverse, width, model_flags)

    real, imag = frame_arrays(snapshots[model.STAGES - 1])
    if not (np.array_equal(real, forward_real) and np.array_equal(imag, forward_imag)):
        count = int(np.sum((real != forward_real) | (imag != forward_imag)))
        problems.append("%s: forward transform differs from the model in %d bins" % (name, count))
    real, imag = frame_arrays(snapshots[MULTIPLY])
    if not (np.array_equal(real, product_real) and np.array_equal(imag, product_imag)):
        problems.append("%s: multiply differs from the model" % name)

    # the last stage's butterfly j carries lags j and j + 512
    beat_real = np.zeros(model.POINTS, dtype=np.int64)
    beat_imag = np.zeros(model.POINTS, dtype=np.int64)
    for j, results in lags.items():
        for address, (re, im) in results.items():
            beat_real[address] = re
            beat_imag[address] = im
    if model.lag_beats(beat_real, beat_imag) != model.lag_beats(lag_real, lag_imag):
        count = int(np.sum((beat_real != lag_real) | (beat_imag != lag_imag)))
        problems.append("%s: lag beats differ from the model in %d lags" % (name, count))
    if flags != model_flags:
        problems.append("%s: saturated stages %s, the model has %s" % (name, flags, model_flags))
    return problems, model_flags


# frames

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_frames(folder, channel, sequence):
    words = read_hex(os.path.join(CASES, folder, "samples.hex"))
    code = read_hex(os.path.join(CASES, folder, "code.hex"))
    config = read_hex(os.path.join(CASES, folder, "config.hex"))
    sample_i, sample_q = model.unpack_sample_words(words)
    scale_word = config[2 * channel]
    frequency = config[2 * channel + 1]
    derotated_i, derotated_q = model.derotate(sample_i[:, channel], sample_q[:, channel], frequency)
    first = model.segment_start(channel, sequence)
    code_real, code_imag = model.unpack_code_words(code)
    scale_forward, scale_inverse = model.split_scale(scale_word)
    return ("%s channel %d sequence %d" % (folder, channel, sequence),
            derotated_i[first:first + model.POINTS] << 7, derotated_q[first:first + model.POINTS] << 7,
            code_real, code_imag, scale_forward, scale_inverse)


def random_frames(count, seed):
    generator = random.Random(seed)
    cases = []
    for number in range(count):
        if number % 2:
            # 8-bit samples as the raw buffers hold them
            frame_real = np.array([generator.randint(-128, 127) << 7 for _ in range(model.POINTS)], dtype=np.int64)
            frame_imag = np.array([generator.randint(-128, 127) << 7 for _ in range(model.POINTS)], dtype=np.int64)
        else:
            # full 16-bit words, which saturate early stages too
            frame_real = np.array([generator.randint(-32768, 32767) for _ in range(model.POINTS)], dtype=np.int64)
            frame_imag = np.array([generator.randint(-32768, 32767) for _ in range(model.POINTS)], dtype=np.int64)
        code_real = np.array([generator.randint(-32768, 32767) for _ in range(model.POINTS)], dtype=np.int64)
        code_imag = np.array([generator.randint(-32768, 32767) for _ in range(model.POINTS)], dtype=np.int64)
        cases.append(("random frame %d" % number, frame_real, frame_imag, code_real, code_imag,
                      generator.randrange(1024), generator.randrange(1024)))
    return cases


# figures

def report(title, passes, held, reads, writes, raw):
    operations = operations_of(passes)
    print(title)
    for name, blocks in passes:
        issues = [op.issue for block in blocks for op in block]
        print("  %-28s cycles %5d to %5d  %5d cycles  %5d operations" % (name, min(issues), max(issues), max(issues) - min(issues) + 1, len(issues)))
    last = max(op.issue for op in operations if op.lag is not None) + LAG_BEAT
    slots = max(op.issue for op in operations if op.unit == "butterfly") + 1
    empty = slots - len({op.issue for op in operations if op.unit == "butterfly"})
    print("  trace: %d cycles from the first issue to the last lag beat, of %d, with %d empty issue slots" % (last + 1, TRACE_CYCLES, empty))
    for number in range(2):
        read_count = sum(len(a) for (c, n), a in reads.items() if n == number)
        write_count = sum(len(a) for (c, n), a in writes.items() if n == number)
        print("  bank %d: %d reads, %d writes a trace" % (number, read_count, write_count))

    # raw buffers during the first pass, for the sample writer's slots
    issues = [op.issue for op in operations if op.stage <= 1]
    busy = {c for (c, n) in raw}
    span_cycles = range(min(issues) + READ_PINS, max(issues) + READ_PINS + 1)
    free = [c for c in span_cycles if c not in busy]
    read_at = {}
    for (c, n), addresses in raw.items():
        for address in addresses:
            read_at[address & (model.HALF - 1)] = max(read_at.get(address & (model.HALF - 1), 0), c)
    late = max(read_at[row] - 23 * row for row in read_at)
    print("  raw buffers free in %d of the %d cycles of forward stages 0 and 1, every raw row r read by cycle 23 r + %d" % (len(free), len(span_cycles), late))
    print("  words held at once: %d, %d flip-flops" % (held, held * WORD_BITS))


def run(title, arguments, cases, joined):
    passes = build(arguments.radix2, arguments.fuse_last, joined, arguments.pattern, arguments.groups, arguments.assume_feedback, arguments.across)
    problems, held, reads, writes, raw = check(passes, arguments.held)
    problems += check_versions(passes)
    report(title, passes, held, reads, writes, raw)
    for case in cases:
        found, model_flags = compare(passes, case, arguments.twiddle_width)
        problems += found
        if not found:
            print("  %s: forward, multiply and %d lags equal the model, saturated stages %s" % (case[0], model.POINTS, model_flags or "none"))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--multiply", choices=["separate", "joined", "both"], default="separate")
    parser.add_argument("--pattern", choices=["interleaved", "pipelined"], default="interleaved")
    parser.add_argument("--groups", type=int, default=3, help="groups a block of the interleaved pattern")
    parser.add_argument("--assume-feedback", type=int, default=FEEDBACK,
                        help="the feedback latency that the schedule is built for")
    parser.add_argument("--held", type=int, default=4, help="words that the registers can hold")
    parser.add_argument("--across", action="store_true", help="let a block of groups span a pass boundary")
    parser.add_argument("--radix2", action="store_true", help="today's one stage a pass")
    parser.add_argument("--fuse-last", action="store_true", help="inverse stages 8 and 9 in one pass")
    parser.add_argument("--random", type=int, default=4)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--twiddle-width", type=int, default=model.TWIDDLE_WIDTH)
    arguments = parser.parse_args()

    cases = [case_frames("workload", 0, 2), case_frames("workload", 3, 5), case_frames("saturate", 1, 3)]
    cases += random_frames(arguments.random, arguments.seed)

    variants = {"separate": [False], "joined": [True], "both": [False, True]}[arguments.multiply]
    problems = []
    for joined in variants:
        if arguments.radix2:
            arrangement = "one stage a pass"
        elif arguments.pattern == "pipelined":
            arrangement = "two stages a pass, pipelined groups"
        else:
            arrangement = "two stages a pass, %d groups a block" % arguments.groups
        title = "%s, multiply %s, schedule built for feedback after %d cycles" % (
            arrangement, "joined to the first inverse pass" if joined else "as a pass of its own", arguments.assume_feedback)
        found = run(title, arguments, cases, joined)
        for problem in found[:20]:
            print("  FAIL %s" % problem)
        if len(found) > 20:
            print("  FAIL and %d more" % (len(found) - 20))
        problems += found
    if problems:
        print("SCHEDULE FAIL: %d problems" % len(problems))
        return 1
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
