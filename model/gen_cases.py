#!/usr/bin/env python3
# Copepodin-CAL test case generator

import cmath
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import copepodin_model as model
from copepodin_model import BINS, PANELS, SAMPLES, Params

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32767
PEAK_FRACTION = 0.7


# Channel

@dataclass
class PanelPath:
    gain: float
    phase: float
    delay: float

    def response(self, k):
        return self.gain * cmath.exp(2j * math.pi * (self.phase + k * self.delay))


@dataclass
class Planted:
    phase: list
    delay: list
    gain: list


@dataclass
class Channel:
    transmit: list
    receive: list
    coupling: dict

    def capture_tones(self, t, j):
        key = (min(t, j), max(t, j))
        return [self.transmit[t].response(k) * self.coupling[key][k] * self.receive[j].response(k)
                for k in range(BINS)]

    def planted(self):
        reference = self.transmit[0].gain / self.receive[0].gain
        phases, delays, gains = [], [], []
        for p in range(PANELS):
            phase = self.transmit[p].phase - self.receive[p].phase
            phase -= self.transmit[0].phase - self.receive[0].phase
            delay = self.transmit[p].delay - self.receive[p].delay
            delay -= self.transmit[0].delay - self.receive[0].delay
            ratio = self.transmit[p].gain / self.receive[p].gain / reference
            phases.append(phase)
            delays.append(delay)
            gains.append(math.log2(ratio))
        return Planted(phases, delays, gains)


def panel_position(p):
    return p % 4, p // 4


def build_channel(rng, relative=None, weak=()):
    """Draw panel paths and a reciprocal coupling.

    relative maps a panel to its planted (phase, delay, log2 gain) of transmit over receive, relative to panel 0,
    in turns, turns per bin and octaves. Other panels get random values.
    """
    relative = relative or {}
    receive = [PanelPath(rng.uniform(0.7, 1.3), rng.random(), rng.uniform(-0.05, 0.05)) for _ in range(PANELS)]
    transmit = [PanelPath(rng.uniform(0.7, 1.3), rng.random(), rng.uniform(-0.05, 0.05))]
    for p in range(1, PANELS):
        phase, delay, octaves = relative.get(
            p, (rng.random(), rng.uniform(-0.12, 0.12), rng.uniform(-1.5, 1.5)))
        reference = transmit[0].gain / receive[0].gain
        transmit.append(PanelPath(receive[p].gain * reference * 2.0 ** octaves,
                              receive[p].phase + transmit[0].phase - receive[0].phase + phase,
                              receive[p].delay + transmit[0].delay - receive[0].delay + delay))

    # Weaken both paths of a panel by the same factor, which leaves its ratio unchanged
    for p, factor in dict(weak).items():
        transmit[p].gain *= factor
        receive[p].gain *= factor

    # Couple every pair, weaker with distance, in a random phase per bin
    coupling = {}
    for i in range(PANELS):
        for j in range(i + 1, PANELS):
            (xi, yi), (xj, yj) = panel_position(i), panel_position(j)
            level = 1.0 / (1.0 + math.hypot(xi - xj, yi - yj))
            coupling[(i, j)] = [level * rng.uniform(0.8, 1.2) * cmath.exp(2j * math.pi * rng.random())
                                for _ in range(BINS)]
    return Channel(transmit, receive, coupling)


# Samples

def quantize(value):
    level = math.floor(value + 0.5)
    if not -FULL_SCALE - 1 <= level <= FULL_SCALE:
        raise ValueError(f"sample {value:.1f} clips")
    return level


def synthesize(channel, params, rng, noise, captures=None, peak=PEAK_FRACTION * FULL_SCALE):
    """Return samples[t][j][n] as 32-bit words, scaled so that the largest part reaches peak."""
    captures = captures or [(t, j) for t in range(PANELS) for j in range(PANELS) if t != j]
    tones = [model.tone(params.base, params.step, k) for k in range(BINS)]
    clean = {}
    for t, j in captures:
        amplitudes = channel.capture_tones(t, j)
        clean[(t, j)] = [sum(a * cmath.exp(2j * math.pi * f * n / SAMPLES) for a, f in zip(amplitudes, tones))
                         for n in range(SAMPLES)]
    largest = max(max(abs(x.real), abs(x.imag)) for signal in clean.values() for x in signal)
    scale = peak / largest

    samples = [[[0] * SAMPLES for _ in range(PANELS)] for _ in range(PANELS)]
    for (t, j), signal in clean.items():
        for n, x in enumerate(signal):
            i_part = quantize(x.real * scale + rng.gauss(0.0, noise))
            q_part = quantize(x.imag * scale + rng.gauss(0.0, noise))
            samples[t][j][n] = model.unsigned(i_part, 16) | model.unsigned(q_part, 16) << 16
    return samples


# Cases

@dataclass
class Case:
    name: str
    purpose: str
    params: Params
    channel: Channel
    samples: list


def case_nominal():
    rng = random.Random(0x0C0BE001)
    params = Params(base=1, step=4, guard=32, timeout=1024, turnaround=[16] * PANELS)
    channel = build_channel(rng)
    return Case("nominal", "reset settings, random channel", params, channel,
                synthesize(channel, params, rng, noise=2.0))


def case_second():
    rng = random.Random(0x0C0BE002)
    params = Params(base=3, step=7, guard=32, timeout=1500, turnaround=[8, 12, 32, 20, 16, 24, 28, 10])
    channel = build_channel(rng)
    return Case("second", "other channel and pilot settings, for back-to-back rounds", params, channel,
                synthesize(channel, params, rng, noise=3.0))


def case_wrap():
    rng = random.Random(0x0C0BE003)

    # Tones wrap past 127 so that the tone index is taken modulo 128
    params = Params(base=100, step=9, guard=40, timeout=1024, turnaround=[16, 40, 4, 32, 16, 24, 8, 36])

    # Phases near half a turn and slopes up to 32,000 of the 32,768 measurable per bin step
    relative = {
        1: (0.4990, 32000 / 65536, 0.6),
        2: (-0.4990, -32000 / 65536, -0.8),
        3: (0.4700, 0.4500, 1.2),
        4: (-0.4800, -0.3000, -1.4),
        5: (0.5000, 0.2500, 0.1),
        6: (-0.4600, -0.4700, 0.9),
        7: (0.4995, 0.0100, -0.3),
    }
    channel = build_channel(rng, relative)
    return Case("wrap", "phases near half a turn, slopes close to the half-turn limit", params, channel,
                synthesize(channel, params, rng, noise=1.0))


def case_zero():
    rng = random.Random(0x0C0BE004)

    # Tone 0 is constant, so the twiddle address stays 0 in bin 0
    params = Params(base=0, step=1, guard=16, timeout=1024, turnaround=[16] * PANELS)
    channel = build_channel(rng)

    # Send 5 to 2 at under one count, so that some responses fall below 1,024 in magnitude
    samples = synthesize(channel, params, rng, noise=2.0, captures=[(2, 5)])
    faint = synthesize(channel, params, rng, noise=0.4, captures=[(5, 2)], peak=0.5)
    samples[5][2] = faint[5][2]
    return Case("zero", "every capture 0 except panel 2 to 5, and 5 to 2 at under one count", params, channel,
                samples)


def case_weak():
    rng = random.Random(0x0C0BE005)
    params = Params(base=2, step=8, guard=32, timeout=1024, turnaround=[16] * PANELS)
    channel = build_channel(rng, weak={6: 1.0 / 256})
    return Case("weak", "panel 6 at 1/256 of the others in both paths", params, channel,
                synthesize(channel, params, rng, noise=2.0))


CASES = {
    "nominal": case_nominal,
    "second": case_second,
    "wrap": case_wrap,
    "zero": case_zero,
    "weak": case_weak,
}


# Case files

def case_files(case):
    result = model.run_round(case.params, case.samples)
    title = f"model/gen_cases.py, case {case.name},"
    words = [case.samples[t][j][n] for t in range(PANELS) for j in range(PANELS) for n in range(SAMPLES)]
    return {
        "params.hex": (f"{title} settings: PILOT, GUARD, TIMEOUT, TURNAROUND 0-7", case.params.words(), 8),
        "samples.hex": (f"{title} sample n of panel j in turn t at (t x 8 + j) x 128 + n", words, 8),
        "results.hex": (f"{title} DELAY 0-7, PHASE 0-7, GAIN 0-7", result.result_words(), 8),
        "coef.hex": (f"{title} coefficient words in frame order, round number 0", result.coefficients, 16),
        "responses.hex": (f"{title} upper then lower response memory after correlation",
                          result.upper + result.lower, 32),
        "twiddle.hex": (f"{title} twiddle words 0-127", result.table, 16),
        "pairs.hex": (f"{title} upper response memory after pairing", result.pair_words, 32),
        "estimates.hex": (f"{title} lower response memory words 0-127 after the panel estimates",
                          result.estimate_words, 32),
    }


def case_text(case):
    texts = {}
    for name, (title, words, digits) in case_files(case).items():
        lines = [f"// {title}"] + [f"{word:0{digits}x}" for word in words]
        texts[name] = "\n".join(lines) + "\n"
    return texts


def main(argv):
    names = argv[1:] or list(CASES)
    for name in names:
        if name not in CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 2
        print(f"generating {name}")
        case = CASES[name]()
        folder = CASES_DIR / name
        folder.mkdir(parents=True, exist_ok=True)
        texts = case_text(case)
        for file_name, text in texts.items():
            (folder / file_name).write_text(text)
        print(f"  wrote {len(texts)} files to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
