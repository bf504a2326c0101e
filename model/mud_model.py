#!/usr/bin/env python3
"""Fixed-point reference model of the Auburn-MUD detector.

Every soft output of the block is defined bit for bit by this file. The
arithmetic follows the specification's schedule: each stored value is one
exact integer dot product followed by the rounding and saturation given
there, so the order in which the hardware accumulates does not matter.
"""

USERS = 16
CHIPS = 64
SYMBOL_SAMPLES = 128
HISTORY = 2

PIVOT_FLOOR = 264
UNIT_Q14 = 1 << 14

FLAG_PIVOT_FLOOR = 1 << 0
FLAG_FACTOR_SAT = 1 << 1
FLAG_SOLVE_SAT = 1 << 2
FLAG_NOISE_SAT = 1 << 3
FLAG_TRACK_ORDER = 1 << 4

SLIP_NONE = 0
SLIP_SKIP = 1
SLIP_EXTRA = 2


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class Saturator:
    """Clamps to a signed width and remembers whether it ever clipped."""

    def __init__(self):
        self.clipped = False

    def __call__(self, value, width=16):
        high = (1 << (width - 1)) - 1
        low = -(1 << (width - 1))
        if value > high:
            self.clipped = True
            return high
        if value < low:
            self.clipped = True
            return low
        return value


def code_sign(code, chip):
    return -1 if (code >> chip) & 1 else 1


# Seed table and one Newton step

def rsqrt_seed(index):
    # Seed for the normalized pivot m in [index * 128, index * 128 + 127].
    middle = index * 128 + 64
    return int(round((1 << 19) / middle ** 0.5))


RSQRT_TABLE = [rsqrt_seed(index) for index in range(64, 256)]


def rsqrt_q12(pivot):
    """Reciprocal square root of a Q14 pivot in [PIVOT_FLOOR, 32767], in Q12."""
    assert PIVOT_FLOOR <= pivot <= 32767
    shift = 0
    mantissa = pivot
    while mantissa < (1 << 13):
        mantissa <<= 2
        shift += 1
    seed = RSQRT_TABLE[(mantissa >> 7) - 64]
    square = rnd(seed * seed, 9)
    product = rnd(mantissa * square, 13)
    error = 3 * (1 << 16) - product
    refined = rnd(seed * error, 17)
    result = refined << shift
    return min(result, 32767)


# Front end

def correlation(code_a, start_a, code_b, start_b):
    """Sample-level correlation of two 64-chip symbols that start at the given samples."""
    first = max(start_a, start_b)
    last = min(start_a, start_b) + SYMBOL_SAMPLES - 1
    total = 0
    for sample in range(first, last + 1):
        chip_a = (sample - start_a) >> 1
        chip_b = (sample - start_b) >> 1
        total += code_sign(code_a, chip_a) * code_sign(code_b, chip_b)
    return total


def despread(samples, code, start):
    total_i = 0
    total_q = 0
    for chip in range(CHIPS):
        sign = code_sign(code, chip)
        for half in range(2):
            sample_i, sample_q = samples[start + 2 * chip + half]
            total_i += sign * sample_i
            total_q += sign * sample_q
    return total_i, total_q


# Dense and triangular steps on one right-hand side

def dense_step(bias, matrix_rows, vector, saturate, bias_shift=14, out_shift=14, out_width=16):
    """out[i] = sat(rnd(bias[i] << bias_shift - sum_k matrix_rows[i][k] * vector[k], out_shift))."""
    result = []
    for i in range(USERS):
        total = bias[i] << bias_shift
        for k in range(USERS):
            total -= matrix_rows[i][k] * vector[k]
        result.append(saturate(rnd(total, out_shift), out_width))
    return result


def forward_step(lower, reciprocal, right, saturate):
    """Forward substitution with the unscaled factor and its reciprocal diagonal."""
    result = [0] * USERS
    for i in range(USERS):
        total = right[i] << 14
        for k in range(i):
            total -= lower[i][k] * result[k]
        partial = saturate(rnd(total, 14))
        result[i] = saturate(rnd(partial * reciprocal[i], 12))
    return result


def backward_step(lower, reciprocal, right, saturate):
    """Backward substitution with the transpose of the factor."""
    result = [0] * USERS
    for i in reversed(range(USERS)):
        total = right[i] << 14
        for k in range(i + 1, USERS):
            total -= lower[k][i] * result[k]
        partial = saturate(rnd(total, 14))
        result[i] = saturate(rnd(partial * reciprocal[i], 12))
    return result


def transpose(matrix):
    return [[matrix[k][i] for k in range(USERS)] for i in range(USERS)]


class Factor:
    def __init__(self):
        self.lower = [[0] * USERS for _ in range(USERS)]
        self.reciprocal = [0] * USERS
        self.coupling = [[0] * USERS for _ in range(USERS)]


def factorize(block, coupling, previous, flags):
    """Block Cholesky step: Y = (L[p-1]^-1 C[p])^T, S = R0 - Y Y^T, S = L L^T."""
    saturate = Saturator()
    result = Factor()

    if previous is not None:
        for column in range(USERS):
            solved = [0] * USERS
            for i in range(USERS):
                total = coupling[i][column] << 14
                for k in range(i):
                    total -= previous.lower[i][k] * solved[k]
                partial = saturate(rnd(total, 14))
                solved[i] = saturate(rnd(partial * previous.reciprocal[i], 12))
            result.coupling[column] = solved

    schur = [[0] * USERS for _ in range(USERS)]
    for column in range(USERS):
        for i in range(column, USERS):
            total = block[i][column] << 14
            for k in range(USERS):
                total -= result.coupling[i][k] * result.coupling[column][k]
            schur[column][i] = saturate(rnd(total, 14))

    lower = result.lower
    for j in range(USERS):
        total = schur[j][j] << 14
        for k in range(j):
            total -= lower[j][k] * lower[j][k]
        pivot = saturate(rnd(total, 14))
        if pivot < PIVOT_FLOOR:
            pivot = PIVOT_FLOOR
            flags[0] |= FLAG_PIVOT_FLOOR
        reciprocal = rsqrt_q12(pivot)
        result.reciprocal[j] = reciprocal
        for i in range(j + 1, USERS):
            total = schur[j][i] << 14
            for k in range(j):
                total -= lower[i][k] * lower[j][k]
            partial = saturate(rnd(total, 14))
            lower[i][j] = saturate(rnd(partial * reciprocal, 12))

    if saturate.clipped:
        flags[0] |= FLAG_FACTOR_SAT
    return result


class Detector:
    """Runs a whole case: configuration, tracking and samples in, soft symbols out."""

    def __init__(self, case):
        self.case = case
        self.flags = [0]

    def enabled(self, set_index, user):
        config = self.case["config"][set_index]
        track = self.case["track"][set_index][user]
        return bool(config["enable"]) and bool((config["mask"] >> user) & 1) and track["slip"] == SLIP_NONE

    def correlations(self, set_index):
        config = self.case["config"][set_index]
        track = self.case["track"][set_index]
        noise_loaded = UNIT_Q14 + config["sigma2"]
        if noise_loaded > 32767:
            noise_loaded = 32767
            self.flags[0] |= FLAG_NOISE_SAT
        block = [[0] * USERS for _ in range(USERS)]
        coupling = [[0] * USERS for _ in range(USERS)]
        for j in range(USERS):
            for k in range(USERS):
                if j == k:
                    block[j][k] = noise_loaded
                elif self.enabled(set_index, j) and self.enabled(set_index, k):
                    rho = correlation(track[j]["code"], track[j]["delay"], track[k]["code"], track[k]["delay"])
                    block[j][k] = rho << 7
        if set_index > 0:
            before = self.case["track"][set_index - 1]
            for j in range(USERS):
                for k in range(USERS):
                    if self.enabled(set_index - 1, j) and self.enabled(set_index, k):
                        rho = correlation(before[j]["code"], before[j]["delay"] - SYMBOL_SAMPLES,
                                          track[k]["code"], track[k]["delay"])
                        coupling[j][k] = rho << 7
        return block, coupling

    def matched_filter(self, set_index):
        track = self.case["track"][set_index]
        samples = self.case["samples"]
        raw = []
        for k in range(USERS):
            if self.enabled(set_index, k):
                raw.append(despread(samples, track[k]["code"], SYMBOL_SAMPLES * set_index + track[k]["delay"]))
            else:
                raw.append((0, 0))
        return raw

    def run(self):
        sets = self.case["sets"]
        blocks = {}
        couplings = {}
        factors = {}
        raw_outputs = {}
        forward = {}
        final = {}
        outputs = []

        for p in range(sets):
            blocks[p], couplings[p] = self.correlations(p)
            factors[p] = factorize(blocks[p], couplings[p], factors.get(p - 1), self.flags)
            raw_outputs[p] = self.matched_filter(p)

            saturate = Saturator()
            estimates = {}
            for part in range(2):
                z = [saturate(rnd(raw_outputs[p][k][part], 3)) for k in range(USERS)]
                factor = factors[p]
                if p >= 1:
                    right = dense_step(z, factor.coupling, forward[p - 1][part], saturate)
                else:
                    right = z
                y_now = forward_step(factor.lower, factor.reciprocal, right, saturate)
                forward.setdefault(p, [None, None])[part] = y_now

                # No output reads the backward values of sets 0 and 1, so their solves end here
                # and their backward steps can raise no SOLVE_SAT.
                if p < 2:
                    continue

                x_now = backward_step(factor.lower, factor.reciprocal, y_now, saturate)
                before = factors[p - 1]
                right = dense_step(forward[p - 1][part], transpose(factor.coupling), x_now, saturate)
                x_before = backward_step(before.lower, before.reciprocal, right, saturate)
                oldest = factors[p - 2]
                right = dense_step(forward[p - 2][part], transpose(before.coupling), x_before, saturate)
                x_oldest = backward_step(oldest.lower, oldest.reciprocal, right, saturate)

                z_oldest = [raw_outputs[p - 2][k][part] for k in range(USERS)]
                residual = dense_step(z_oldest, couplings[p - 1], x_before, saturate,
                                      bias_shift=11, out_shift=10, out_width=24)
                residual = dense_step(residual, blocks[p - 2], x_oldest, saturate,
                                      bias_shift=10, out_shift=10, out_width=24)
                earlier = final[p - 3][part] if p >= 3 else [0] * USERS
                residual = dense_step(residual, transpose(couplings[p - 2]), earlier, saturate,
                                      bias_shift=10, out_shift=10, out_width=16)
                middle = forward_step(oldest.lower, oldest.reciprocal, residual, saturate)
                correction = backward_step(oldest.lower, oldest.reciprocal, middle, saturate)
                estimates[part] = [saturate(x_oldest[k] + rnd(correction[k], 4)) for k in range(USERS)]

            if saturate.clipped:
                self.flags[0] |= FLAG_SOLVE_SAT
            if p < 2:
                continue
            final[p - 2] = [estimates[0], estimates[1]]
            s = p - 2
            for k in range(USERS):
                slip = min(self.case["track"][s][k]["slip"], SLIP_EXTRA)
                if self.enabled(s, k):
                    outputs.append(dict(set=s, user=k, i=estimates[0][k], q=estimates[1][k], erasure=0, slip=0))
                else:
                    outputs.append(dict(set=s, user=k, i=0, q=0, erasure=1, slip=slip))
        return outputs, self.flags[0]
