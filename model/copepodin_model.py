#!/usr/bin/env python3
# Copepodin-CAL reference model

import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

PANELS = 8
BINS = 16
SAMPLES = 128
PAIRS = 28
RESPONSE_WORDS = PAIRS * 8
HALF_TURN = 32768

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORR = (13, 36, 54, 68, 78, 84, 88, 88, 85, 81, 73, 64, 53, 40, 25, 9)
ROTATION_START = 9949
DELAY_SCALE = 771


# Fixed-width integers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return wrap(value, 16)


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def leading_one(value):
    return value.bit_length() - 1 if value > 0 else 0


# CORDIC

def rotate(angle):
    angle = unsigned(angle, 16)
    x = ROTATION_START
    y = 0
    z = wrap16(angle)
    if (angle >> 14) in (1, 2):
        x = -ROTATION_START
        z = wrap16(angle - HALF_TURN)
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = wrap16(z)
    return x, y


def vector(x, y):
    x = wrap(x, 18)
    y = wrap(y, 18)
    z = 0

    # Negate at 21 bits, so that x = -131,072 turns positive
    if x < 0:
        x = -x
        y = -y
        z = wrap16(HALF_TURN)
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        x = wrap(x, 21)
        y = wrap(y, 21)
        z = wrap16(z)
    return z, unsigned(x, 20)


# Twiddle table

def twiddle_word(m):
    c, d = rotate(wrap16(-512 * m))
    word = unsigned(c, 16)
    word |= unsigned(d, 16) << 16
    word |= unsigned(d - c, 16) << 32
    word |= unsigned(c + d, 16) << 48
    return word


def twiddle_table():
    return [twiddle_word(m) for m in range(SAMPLES)]


def twiddle_fields(word):
    return tuple(wrap(word >> shift, 16) for shift in (0, 16, 32, 48))


# Correlation

def tone(base, step, k):
    return (base + k * step) % SAMPLES


def correlate(capture, table, base, step):
    fields = [twiddle_fields(word) for word in table]
    responses = []
    for k in range(BINS):
        f = tone(base, step, k)
        acc_re = 0
        acc_im = 0
        for n, sample in enumerate(capture):
            i_part = wrap(sample, 16)
            q_part = wrap(sample >> 16, 16)
            c, d, d_minus_c, c_plus_d = fields[(f * n) % SAMPLES]
            k1 = c * (i_part + q_part)
            k2 = i_part * d_minus_c
            k3 = q_part * c_plus_d
            acc_re = wrap(acc_re + k1 - k3, 41)
            acc_im = wrap(acc_im + k1 + k2, 41)

        # Round at full width and keep 32 bits, which never overflows with 16-bit samples
        responses.append((wrap((acc_re + 64) >> 7, 32), wrap((acc_im + 64) >> 7, 32)))
    return responses


# Response memories

def pair_index(a, b):
    return a * (15 - a) // 2 + (b - a - 1)


def pairs():
    return [(i, j) for i in range(PANELS) for j in range(i + 1, PANELS)]


def response_address(t, j, k):
    if t < j:
        return True, pair_index(t, j) * 8 + k // 2
    return False, pair_index(j, t) * 8 + k // 2


def response_memories(responses):
    upper = [0] * RESPONSE_WORDS
    lower = [0] * RESPONSE_WORDS
    for t in range(PANELS):
        for j in range(PANELS):
            if j == t:
                continue
            for k in range(BINS):
                is_upper, address = response_address(t, j, k)
                re, im = responses[t][j][k]
                shift = 64 * (k % 2)
                half = (unsigned(re, 32) | unsigned(im, 32) << 32) << shift
                if is_upper:
                    upper[address] |= half
                else:
                    lower[address] |= half
    return upper, lower


# Reciprocal pairing

def angle_and_log(re, im):
    v = unsigned(max(abs(re), abs(im)), 32)
    s = max(0, leading_one(v) - 16)
    angle, magnitude = vector(re >> s, im >> s)

    # A zero response keeps the angle that the CORDIC leaves (18,182) and gets LOG 0, with no special case
    if magnitude == 0:
        return angle, 0
    p = leading_one(magnitude)
    fraction = ((magnitude << 10) >> p) & 0x3FF
    log = unsigned((p + s) * 1024 + fraction + CORR[fraction >> 6], 16)
    return angle, log


def pair_result(upper_response, lower_response):
    angle_upper, log_upper = angle_and_log(*upper_response)
    angle_lower, log_lower = angle_and_log(*lower_response)
    return wrap16(angle_upper - angle_lower), wrap16(log_upper - log_lower)


# Panel estimates per bin

def panel_estimates(dphase, dgain):
    seed = [0] + [wrap16(-dphase[(0, j)]) for j in range(1, PANELS)]
    residual = {(i, j): wrap16(dphase[(i, j)] - (seed[i] - seed[j])) for i, j in pairs()}
    phase_sum = [0] * PANELS
    gain_sum = [0] * PANELS
    for i, j in pairs():
        phase_sum[i] += residual[(i, j)]
        phase_sum[j] -= residual[(i, j)]
        gain_sum[i] += dgain[(i, j)]
        gain_sum[j] -= dgain[(i, j)]
    phase_sum = [wrap(value, 20) for value in phase_sum]
    gain_sum = [wrap(value, 20) for value in gain_sum]

    # The differences to panel 0 are taken at full width, which cannot overflow with 20-bit sums.
    phi = [wrap16(seed[p] + ((phase_sum[p] - phase_sum[0]) >> 3)) for p in range(PANELS)]
    gain = [wrap16((gain_sum[p] - gain_sum[0]) >> 3) for p in range(PANELS)]
    return phi, gain


# Fit per panel

def fit_panel(phi, gain):
    unwrapped = [phi[0]]
    for k in range(1, BINS):
        unwrapped.append(wrap(unwrapped[-1] + wrap16(phi[k] - phi[k - 1]), 20))

    # Keep S0 and S1 at full width, at most 24 and 27 bits signed
    s0 = sum(unwrapped)
    s1 = sum((2 * k - 15) * u for k, u in enumerate(unwrapped))
    delay = wrap16((s1 * DELAY_SCALE) >> 19)
    phase = wrap16((s0 >> 4) - ((15 * delay) >> 1))
    mean_gain = wrap16(sum(gain) >> 4)
    return delay, phase, mean_gain


# Coefficients

def coefficient_word(p, k, delay, phase, gain, round_number=0):
    theta = wrap16(phase + k * delay)
    x, y = rotate(wrap16(-theta))
    word = unsigned(x, 16)
    word |= unsigned(y, 16) << 16
    word |= unsigned(-gain, 16) << 32
    word |= k << 48
    word |= p << 52
    word |= unsigned(round_number, 8) << 56
    return word


# Whole round

@dataclass
class Params:
    base: int = 1
    step: int = 4
    guard: int = 32
    timeout: int = 1024
    turnaround: list = field(default_factory=lambda: [16] * PANELS)

    def words(self):
        pilot = (self.step << 8) | self.base
        return [pilot, self.guard, self.timeout] + list(self.turnaround) + [0] * 5

    @classmethod
    def from_words(cls, words):
        return cls(base=words[0] & 0x7F, step=(words[0] >> 8) & 0x7F, guard=words[1] & 0xFF,
                   timeout=words[2] & 0xFFFF, turnaround=[word & 0xFF for word in words[3:11]])


@dataclass
class Round:
    table: list
    responses: list
    upper: list
    lower: list
    pair_words: list
    estimate_words: list
    delay: list
    phase: list
    gain: list
    coefficients: list

    def result_words(self):
        return ([unsigned(value, 32) for value in self.delay]
                + [unsigned(value, 16) for value in self.phase]
                + [unsigned(value, 32) for value in self.gain])


def run_round(params, samples):
    table = twiddle_table()

    # Correlate every capture
    responses = [[None] * PANELS for _ in range(PANELS)]
    for t in range(PANELS):
        for j in range(PANELS):
            if j != t:
                responses[t][j] = correlate(samples[t][j], table, params.base, params.step)
    upper, lower = response_memories(responses)

    # Pair reciprocal responses
    dphase = [dict() for _ in range(BINS)]
    dgain = [dict() for _ in range(BINS)]
    pair_words = [0] * RESPONSE_WORDS
    for i, j in pairs():
        for k in range(BINS):
            d, g = pair_result(responses[i][j][k], responses[j][i][k])
            dphase[k][(i, j)] = d
            dgain[k][(i, j)] = g
            address = pair_index(i, j) * 8 + k // 2
            pair_words[address] |= (unsigned(d, 16) | unsigned(g, 16) << 16) << (64 * (k % 2))

    # Estimate each panel per bin
    phi = [[0] * BINS for _ in range(PANELS)]
    gain = [[0] * BINS for _ in range(PANELS)]
    for k in range(BINS):
        bin_phi, bin_gain = panel_estimates(dphase[k], dgain[k])
        for p in range(PANELS):
            phi[p][k] = bin_phi[p]
            gain[p][k] = bin_gain[p]
    estimate_words = [unsigned(phi[a // BINS][a % BINS], 16) | unsigned(gain[a // BINS][a % BINS], 16) << 16
                      for a in range(PANELS * BINS)]

    # Fit each panel and build its coefficients
    delays, phases, gains, coefficients = [], [], [], []
    for p in range(PANELS):
        delay, phase, mean_gain = fit_panel(phi[p], gain[p])
        delays.append(delay)
        phases.append(phase)
        gains.append(mean_gain)
        coefficients.extend(coefficient_word(p, k, delay, phase, mean_gain) for k in range(BINS))

    return Round(table, responses, upper, lower, pair_words, estimate_words, delays, phases, gains,
                 coefficients)


# Case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def write_hex(path, title, words, digits):
    lines = [f"// {title}"] + [f"{word:0{digits}x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


def samples_from_words(words):
    return [[words[(t * PANELS + j) * SAMPLES:(t * PANELS + j + 1) * SAMPLES] for j in range(PANELS)]
            for t in range(PANELS)]


def read_case(case_dir):
    case_dir = Path(case_dir)
    params_words = read_hex(case_dir / "params.hex")
    sample_words = read_hex(case_dir / "samples.hex")
    if len(params_words) != 16 or len(sample_words) != PANELS * PANELS * SAMPLES:
        raise ValueError(f"{case_dir}: params.hex needs 16 words and samples.hex {PANELS * PANELS * SAMPLES}")
    return Params.from_words(params_words), samples_from_words(sample_words)


def results_table(result):
    lines = ["panel     DELAY     PHASE      GAIN   turn/bin    degrees        dB"]
    for p in range(PANELS):
        turns = result.delay[p] / 65536
        degrees = result.phase[p] * 360 / 65536
        decibels = 20 * math.log10(2) * result.gain[p] / 1024
        lines.append(f"{p:5d} {result.delay[p]:9d} {result.phase[p]:9d} {result.gain[p]:9d}"
                     f" {turns:10.4f} {degrees:10.2f} {decibels:9.2f}")
    return "\n".join(lines)


def main(argv):
    if len(argv) != 2:
        print("usage: copepodin_model.py CASE_DIR", file=sys.stderr)
        return 2
    case_dir = Path(argv[1])
    params, samples = read_case(case_dir)
    print(f"case {case_dir.name}: BASE {params.base} STEP {params.step} GUARD {params.guard}"
          f" TIMEOUT {params.timeout} TURNAROUND {' '.join(map(str, params.turnaround))}")
    result = run_round(params, samples)
    print(results_table(result))

    # Compare with the stored expected files where they exist
    status = 0
    expected_files = (("results.hex", result.result_words()), ("coef.hex", result.coefficients))
    for name, words in expected_files:
        path = case_dir / name
        if not path.exists():
            continue
        stored = read_hex(path)
        mismatches = [index for index in range(max(len(stored), len(words)))
                      if index >= len(stored) or index >= len(words) or stored[index] != words[index]]
        if mismatches:
            print(f"{name}: {len(mismatches)} words differ, first at word {mismatches[0]}")
            status = 1
        else:
            print(f"{name}: matches")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
