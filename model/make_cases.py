#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/ from the reference model.

Usage: make_cases.py [OUTPUT_FOLDER]

Each case folder holds info.hex, config.hex, track.hex, samples.hex and
soft.hex, in the layout that the specification's section on test cases gives.
The files are generated: edit this script, never the files.
"""

import math
import os
import random
import sys

import mud_model as model

USERS = model.USERS


def random_code(generator):
    return generator.getrandbits(64)


def build_case(name, sets, seed, config_of, delays_of, slips_of, amplitude_of, noise, same_as=None):
    """Draws codes, symbols and samples for sets 0..sets (the last one only opens the window)."""
    generator = random.Random(seed)
    track = []
    config = []
    for s in range(sets + 1):
        config.append(config_of(s))
        row = []
        for k in range(USERS):
            code = random_code(generator)
            row.append(dict(code=code, delay=delays_of(s, k), slip=slips_of(s, k)))
        if same_as:
            for k, source in same_as(s).items():
                row[k]["code"] = row[source]["code"]
                row[k]["delay"] = row[source]["delay"]
        track.append(row)

    count = model.SYMBOL_SAMPLES * sets + model.SYMBOL_SAMPLES
    signal_i = [0.0] * (count + 2 * model.SYMBOL_SAMPLES)
    signal_q = [0.0] * (count + 2 * model.SYMBOL_SAMPLES)
    for s in range(sets + 1):
        for k in range(USERS):
            entry = track[s][k]
            if entry["slip"] != model.SLIP_NONE:
                continue
            amplitude_i, amplitude_q = amplitude_of(s, k, generator)
            start = model.SYMBOL_SAMPLES * s + entry["delay"]
            for sample in range(model.SYMBOL_SAMPLES):
                sign = model.code_sign(entry["code"], sample >> 1)
                signal_i[start + sample] += sign * amplitude_i
                signal_q[start + sample] += sign * amplitude_q

    samples = []
    for n in range(count):
        value_i = signal_i[n] + generator.gauss(0.0, noise)
        value_q = signal_q[n] + generator.gauss(0.0, noise)
        value_i = max(-2048, min(2047, int(math.floor(value_i + 0.5))))
        value_q = max(-2048, min(2047, int(math.floor(value_q + 0.5))))
        samples.append((value_i, value_q))

    return dict(name=name, sets=sets, config=config, track=track, samples=samples)


def bits(generator):
    return 1 if generator.random() < 0.5 else -1


def workload_case():
    base = [random.Random(100 + k).randrange(2, 126) for k in range(USERS)]
    base[0] = 127
    base[15] = 0

    def delays(s, k):
        if k in (0, 15):
            return base[k]
        drift = (s // 3) * (1 if k % 2 else -1)
        return max(0, min(127, base[k] + drift))

    def amplitude(s, k, generator):
        level = 40 + 6 * k
        return level * bits(generator), level * bits(generator)

    return build_case("workload", 14, 7,
                      lambda s: dict(enable=1, mask=0xFFFF, sigma2=1637),
                      delays, lambda s, k: model.SLIP_NONE, amplitude, 30.0)


def slips_case():
    # In sets 2 and 3 users 0 to 4 end on sample 128s + 254 and queue in the despreader. User 6
    # rises from 0 to 127 with an extra slip in set 2 and joins that queue in set 3.
    base = [random.Random(300 + k).randrange(0, 128) for k in range(USERS)]
    base[3] = 127
    base[9] = 0
    queued = (0, 1, 2, 4)

    def delays(s, k):
        if k == 3:
            return 127 if s < 4 else 0
        if k == 9:
            return 0 if s < 5 else 127
        if k == 6:
            return 0 if s < 2 else 127
        if k in queued and s in (2, 3):
            return 127
        return base[k]

    def slips(s, k):
        if k == 3 and s == 4:
            return model.SLIP_SKIP
        if k == 9 and s == 5:
            return model.SLIP_EXTRA
        if k == 6 and s == 2:
            return model.SLIP_EXTRA
        return model.SLIP_NONE

    def config(s):
        mask = 0xFFFF if s < 3 else 0xFFFF & ~(1 << 12)
        if s >= 7:
            mask |= 1 << 12
        sigma2 = 800 if s < 6 else 4000
        return dict(enable=1, mask=mask, sigma2=sigma2)

    def amplitude(s, k, generator):
        level = 60 + 4 * k
        return level * bits(generator), level * bits(generator)

    return build_case("slips", 10, 11, config, delays, slips, amplitude, 25.0)


def stress_case():
    base = [random.Random(500 + k).randrange(0, 128) for k in range(USERS)]

    def config(s):
        if s < 4:
            return dict(enable=1, mask=0xFFFF, sigma2=0)
        return dict(enable=1, mask=0xFFFF, sigma2=0xFFFF)

    def amplitude(s, k, generator):
        if s >= 4:
            return 2047 / 16.0 * 1.4, -2047 / 16.0 * 1.4
        level = 50 + 5 * k
        return level * bits(generator), level * bits(generator)

    def same(s):
        return {3: 2} if s < 4 else {}

    return build_case("stress", 8, 13, config, lambda s, k: base[k],
                      lambda s, k: model.SLIP_NONE, amplitude, 20.0, same_as=same)


def solve_wait_case():
    # Users 0 to 14 of every odd set from 3 on end on the same sample, so their despreading queues
    # for about 1,000 cycles. The solve of that set ends late, the factorization of the set after
    # next starts late, and the solve of the following even set finds it running.
    base = [random.Random(100 + k).randrange(2, 126) for k in range(USERS)]
    base[0] = 127
    base[15] = 0

    def delays(s, k):
        if s % 2 and s >= 3 and k < 15:
            return 127
        return base[k]

    def amplitude(s, k, generator):
        level = 40 + 6 * k
        return level * bits(generator), level * bits(generator)

    return build_case("solve_wait", 14, 17,
                      lambda s: dict(enable=1, mask=0xFFFF, sigma2=1637),
                      delays, lambda s, k: model.SLIP_NONE, amplitude, 30.0)


def queue_case():
    # Sets 5 and 10 put all 16 users on sample 128s + 254, so the despreader queues all of them.
    # The set after each starts one sample later with most users at delays 0 to 3, which a pass of
    # the queued set must not take. User 9 falls to 0 with a skip, the others without a slip.
    base = [random.Random(100 + k).randrange(2, 126) for k in range(USERS)]
    base[0] = 127
    base[15] = 0
    full = (5, 10)
    small = [0, 0, 1, 2, 3, 0, 1, 2, 0, 0, 1, 2, 0, 1, 2, base[15]]

    def delays(s, k):
        if s in full:
            return 127
        if s - 1 in full:
            return small[k]
        return base[k]

    def slips(s, k):
        if s - 1 in full and k == 9:
            return model.SLIP_SKIP
        return model.SLIP_NONE

    def amplitude(s, k, generator):
        level = 40 + 6 * k
        return level * bits(generator), level * bits(generator)

    return build_case("queue", 14, 19,
                      lambda s: dict(enable=1, mask=0xFFFF, sigma2=1637),
                      delays, slips, amplitude, 30.0)


def decorrelator(codes, sigma2, user):
    """Per-sample weights of x[user] = ((R0 + sigma2 I)^-1 z)[user] for one set, in floating point."""
    waveforms = [[model.code_sign(code, sample >> 1) for sample in range(model.SYMBOL_SAMPLES)] for code in codes]
    size = len(codes)
    loading = sigma2 / float(model.UNIT_Q14)
    rows = []
    for j in range(size):
        row = [sum(a * b for a, b in zip(waveforms[j], waveforms[k])) / float(model.SYMBOL_SAMPLES) for k in range(size)]
        row[j] += loading
        row += [1.0 if k == j else 0.0 for k in range(size)]
        rows.append(row)
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        rows[column] = [value / scale for value in rows[column]]
        for r in range(size):
            if r != column and rows[r][column] != 0.0:
                factor = rows[r][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    inverse = [row[size:] for row in rows]
    return [sum(inverse[user][k] * waveforms[k][sample] for k in range(size)) / float(model.SYMBOL_SAMPLES)
            for sample in range(model.SYMBOL_SAMPLES)]


def saturation_case():
    # Users 0 to 4 of set 3 are nearly dependent, and the in-phase samples of set 3 follow user 0's
    # decorrelator so that its x lands just under full scale. Only the backward partial sum for it
    # (x times 1.036, the root of the first pivot) clips, so SOLVE_SAT rests on the first stage alone.
    sets = 6
    design = 3
    sigma2 = 1200
    generator = random.Random(3)
    track = []
    for s in range(sets + 1):
        row = [dict(code=random_code(generator), delay=0, slip=model.SLIP_NONE) for _ in range(USERS)]
        if s == design:
            first, second, third = row[1]["code"], row[2]["code"], row[3]["code"]
            row[4]["code"] = first ^ second ^ third
            majority = (first & second) | (first & third) | (second & third)
            for chip in generator.sample(range(model.CHIPS), 4):
                majority ^= 1 << chip
            row[0]["code"] = majority
        track.append(row)
    config = [dict(enable=1, mask=0xFFFF, sigma2=sigma2) for _ in range(sets + 1)]

    samples = []
    for s in range(sets + 1):
        signal_i = [0.0] * model.SYMBOL_SAMPLES
        signal_q = [0.0] * model.SYMBOL_SAMPLES
        for k in range(USERS):
            amplitude_i, amplitude_q = 60 * bits(generator), 60 * bits(generator)
            for sample in range(model.SYMBOL_SAMPLES):
                sign = model.code_sign(track[s][k]["code"], sample >> 1)
                signal_i[sample] += sign * amplitude_i
                signal_q[sample] += sign * amplitude_q
        if s == design:
            weights = decorrelator([entry["code"] for entry in track[s]], sigma2, 0)
            level = min(2047.0, 2020.0 / sum(abs(weight) for weight in weights))
            signal_i = [level if weight > 0 else -level for weight in weights]
        for sample in range(model.SYMBOL_SAMPLES):
            value_i = signal_i[sample] + generator.gauss(0.0, 8.0)
            value_q = signal_q[sample] + generator.gauss(0.0, 8.0)
            samples.append((max(-2047, min(2047, int(math.floor(value_i + 0.5)))),
                            max(-2047, min(2047, int(math.floor(value_q + 0.5))))))

    return dict(name="saturation", sets=sets, config=config, track=track, samples=samples)


def waveform(code, start):
    return {start + sample: model.code_sign(code, sample >> 1) for sample in range(model.SYMBOL_SAMPLES)}


def filter_of(waveforms, sigma2, user):
    """Per-sample weights of x[user] over symbols at any delays, in floating point."""
    size = len(waveforms)
    loading = sigma2 / float(model.UNIT_Q14)
    rows = []
    for j in range(size):
        row = [sum(sign * waveforms[k].get(sample, 0) for sample, sign in waveforms[j].items())
               / float(model.SYMBOL_SAMPLES) for k in range(size)]
        row[j] += loading
        rows.append(row + [1.0 if j == user else 0.0])
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        rows[column] = [value / scale for value in rows[column]]
        for r in range(size):
            if r != column and rows[r][column] != 0.0:
                factor = rows[r][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    weights = {}
    for row, symbol in zip(rows, waveforms):
        for sample, sign in symbol.items():
            weights[sample] = weights.get(sample, 0.0) + row[size] * sign / float(model.SYMBOL_SAMPLES)
    return weights


def scale_clip_case():
    # User 1 of set 3 sits at delay 64 and shares 32 chips with user 0 of set 3 and 32 with user 0
    # of set 4. The in-phase samples up to set 3 follow its filter in the system that ends with set
    # 3, so the backward solve of set 3 scales it just over full scale, while every estimate that
    # also knows set 4 stays well under.
    sets = 6
    design = 3
    sigma2 = 1200
    generator = random.Random(5)
    track = []
    for s in range(sets + 1):
        track.append([dict(code=random_code(generator), delay=0, slip=model.SLIP_NONE) for _ in range(USERS)])
    earlier, target, later = track[design][0], track[design][1], track[design + 1][0]
    target["delay"] = 64
    target["code"] = (target["code"] & ~0xFFFFFFFF) | (earlier["code"] >> 32)
    later["code"] = (later["code"] & ~0xFFFFFFFF) | (target["code"] >> 32)

    # Without a coupling back from set 3, the clipped value would only be read by solves whose
    # results no output uses. User 0 of set 2 at delay 100 shares chips 46 to 63 with the target's
    # first 18, and user 0 of set 1 at delay 127 overlaps set 2, so the value reaches the
    # refinement of set 1.
    carrier = track[design - 1][0]
    carrier["delay"] = 100
    carrier["code"] = (carrier["code"] & ((1 << 46) - 1)) | ((target["code"] & 0x3FFFF) << 46)
    track[design - 2][0]["delay"] = 127
    config = [dict(enable=1, mask=0xFFFF, sigma2=sigma2) for _ in range(sets + 1)]

    base = model.SYMBOL_SAMPLES * design
    symbols = [waveform(entry["code"], model.SYMBOL_SAMPLES * s + entry["delay"])
               for s in range(design - 2, design + 1) for entry in track[s]]
    weights = filter_of(symbols, sigma2, 2 * USERS + 1)
    level = 2080.0 / sum(abs(weight) for weight in weights.values())
    pattern = {sample: (1 if weight > 0 else -1) for sample, weight in weights.items()}
    for sample, sign in waveform(later["code"], base + model.SYMBOL_SAMPLES).items():
        pattern.setdefault(sample, sign)

    count = model.SYMBOL_SAMPLES * (sets + 1)
    signal_i = [0.0] * (count + model.SYMBOL_SAMPLES)
    signal_q = [0.0] * (count + model.SYMBOL_SAMPLES)
    for s in range(sets + 1):
        for entry in track[s]:
            amplitude_i, amplitude_q = 60 * bits(generator), 60 * bits(generator)
            for sample, sign in waveform(entry["code"], model.SYMBOL_SAMPLES * s + entry["delay"]).items():
                signal_i[sample] += sign * amplitude_i
                signal_q[sample] += sign * amplitude_q
    for sample, sign in pattern.items():
        signal_i[sample] = level * sign

    samples = []
    for sample in range(count):
        value_i = signal_i[sample] + generator.gauss(0.0, 8.0)
        value_q = signal_q[sample] + generator.gauss(0.0, 8.0)
        samples.append((max(-2047, min(2047, int(math.floor(value_i + 0.5)))),
                        max(-2047, min(2047, int(math.floor(value_q + 0.5))))))

    return dict(name="scale_clip", sets=sets, config=config, track=track, samples=samples)


def pivots_case():
    # Users 0 and 1 of sets 1 to 3, 5 and 6 have codes that differ in a few chips, so the pivot of
    # user 1 lands just above a power of two: 2^9, 2^12 and 2^13 at a noise loading of 270, 2^10
    # and 2^11 at 580. Each is within 263 of it, so it would fall below the floor of 264 if that
    # bit were lost. Every delay is 0, so each set's last sample is 128s + 127 and no set couples
    # to its neighbours.
    sets = 9
    flipped = {1: 0, 2: 4, 3: 9, 5: 0, 6: 1}
    generator = random.Random(23)
    track = []
    for s in range(sets + 1):
        row = [dict(code=random_code(generator), delay=0, slip=model.SLIP_NONE) for _ in range(USERS)]
        if s in flipped:
            code = row[0]["code"]
            for chip in generator.sample(range(model.CHIPS), flipped[s]):
                code ^= 1 << chip
            row[1]["code"] = code
        track.append(row)
    config = [dict(enable=1, mask=0xFFFF, sigma2=270 if s < 5 else 580) for s in range(sets + 1)]

    samples = []
    for s in range(sets + 1):
        signal_i = [0.0] * model.SYMBOL_SAMPLES
        signal_q = [0.0] * model.SYMBOL_SAMPLES
        for k in range(USERS):
            amplitude_i, amplitude_q = 50 * bits(generator), 50 * bits(generator)
            for sample in range(model.SYMBOL_SAMPLES):
                sign = model.code_sign(track[s][k]["code"], sample >> 1)
                signal_i[sample] += sign * amplitude_i
                signal_q[sample] += sign * amplitude_q
        for sample in range(model.SYMBOL_SAMPLES):
            value_i = signal_i[sample] + generator.gauss(0.0, 8.0)
            value_q = signal_q[sample] + generator.gauss(0.0, 8.0)
            samples.append((max(-2047, min(2047, int(math.floor(value_i + 0.5)))),
                            max(-2047, min(2047, int(math.floor(value_q + 0.5))))))

    return dict(name="pivots", sets=sets, config=config, track=track, samples=samples)


def write_case(case, folder):
    outputs, flags = model.Detector(case).run()
    path = os.path.join(folder, case["name"])
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "info.hex"), "w") as handle:
        for value in (case["sets"], len(case["samples"]), len(outputs), flags):
            handle.write("%08x\n" % value)
    with open(os.path.join(path, "config.hex"), "w") as handle:
        for entry in case["config"]:
            word = (entry["enable"] << 32) | (entry["mask"] << 16) | entry["sigma2"]
            handle.write("%09x\n" % word)
    with open(os.path.join(path, "track.hex"), "w") as handle:
        for row in case["track"]:
            for entry in row:
                word = (entry["slip"] << 71) | (entry["delay"] << 64) | entry["code"]
                handle.write("%019x\n" % word)
    with open(os.path.join(path, "samples.hex"), "w") as handle:
        for value_i, value_q in case["samples"]:
            handle.write("%06x\n" % (((value_q & 0xFFF) << 12) | (value_i & 0xFFF)))
    with open(os.path.join(path, "soft.hex"), "w") as handle:
        for out in outputs:
            word = (out["slip"] << 37) | (out["erasure"] << 36) | (out["user"] << 32)
            word |= ((out["q"] & 0xFFFF) << 16) | (out["i"] & 0xFFFF)
            handle.write("%010x\n" % word)
    return outputs, flags


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    for case in (workload_case(), slips_case(), stress_case(), saturation_case(), solve_wait_case(),
                 queue_case(), scale_clip_case(), pivots_case()):
        outputs, flags = write_case(case, folder)
        print("%-10s sets %2d  samples %5d  outputs %3d  flags %02x" %
              (case["name"], case["sets"], len(case["samples"]), len(outputs), flags))
        # Each saturation case is built to clip in one place. Other flags, or none, mean that the
        # clip is gone or another kind has joined it.
        if case["name"] in ("saturation", "scale_clip") and flags != model.FLAG_SOLVE_SAT:
            sys.exit("%s: flags %02x, expected %02x" % (case["name"], flags, model.FLAG_SOLVE_SAT))


if __name__ == "__main__":
    main()
