#!/usr/bin/env python3
# Copepodin-CAL reference model checks

import cmath
import contextlib
import io
import math
import random
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import copepodin_model as model
import gen_cases
from copepodin_model import BINS, PANELS, SAMPLES, Params

STRONG = {"phase": 32, "delay": 4, "gain": 6, "coefficient": 64}
WEAK = {"phase": 256, "delay": 24, "gain": 16, "coefficient": 512}

_rounds = {}


def generated(name):
    if name not in _rounds:
        case = gen_cases.CASES[name]()
        _rounds[name] = (case, model.run_round(case.params, case.samples))
    return _rounds[name]


def recovery_errors(result, planted, tolerance):
    """List the panels whose results miss the planted channel by more than the tolerance."""
    errors = []
    for p in range(PANELS):
        phase_error = model.wrap16(result.phase[p] - round(planted.phase[p] * 65536))
        delay_error = result.delay[p] - planted.delay[p] * 65536
        gain_error = result.gain[p] - planted.gain[p] * 1024
        if abs(phase_error) > tolerance["phase"]:
            errors.append(f"panel {p}: PHASE {result.phase[p]} is {phase_error} off")
        if abs(delay_error) > tolerance["delay"]:
            errors.append(f"panel {p}: DELAY {result.delay[p]} is {delay_error:.1f} off")
        if abs(gain_error) > tolerance["gain"]:
            errors.append(f"panel {p}: GAIN {result.gain[p]} is {gain_error:.1f} off")

        # Every coefficient must undo the planted phase of its bin
        for k in range(BINS):
            word = result.coefficients[p * BINS + k]
            x = model.wrap(word, 16)
            y = model.wrap(word >> 16, 16)
            planted_turns = planted.phase[p] + k * planted.delay[p]
            angle = math.atan2(y, x) / (2 * math.pi) + planted_turns
            angle_error = model.wrap16(round(angle * 65536))
            if abs(angle_error) > tolerance["coefficient"] or abs(math.hypot(x, y) - 16384) > 16:
                errors.append(f"panel {p} bin {k}: coefficient ({x}, {y}) is {angle_error} off")
            if model.wrap(word >> 32, 16) != model.wrap16(-result.gain[p]):
                errors.append(f"panel {p} bin {k}: gain field differs from -GAIN")
            if (word >> 48) & 0xF != k or (word >> 52) & 0x7 != p or word >> 55:
                errors.append(f"panel {p} bin {k}: index fields wrong")
    return errors


# Tables

def test_tables():
    atan = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(16)]
    corr = [round((math.log2(1 + (q + 0.5) / 16) - (q + 0.5) / 16) * 1024) for q in range(16)]
    assert list(model.ATAN) == atan, atan
    assert list(model.CORR) == corr, corr
    assert round(2 ** 19 / 680) == model.DELAY_SCALE
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    assert round(16384 / gain) == model.ROTATION_START


# CORDIC

def test_rotation():
    worst = 0.0
    for angle in range(65536):
        x, y = model.rotate(angle)
        assert -32768 <= x <= 32767 and -32768 <= y <= 32767
        radians = 2 * math.pi * angle / 65536
        worst = max(worst, abs(x - 16384 * math.cos(radians)), abs(y - 16384 * math.sin(radians)))
    print(f"  rotation: worst error {worst:.2f} of 16,384")
    assert worst < 12


def test_vectoring():
    rng = random.Random(7)
    worst_angle = 0.0
    worst_gain = 0.0
    for _ in range(20000):
        radius = 2.0 ** rng.uniform(14, 17)
        radians = rng.uniform(-math.pi, math.pi)
        x = max(-131072, min(131071, round(radius * math.cos(radians))))
        y = max(-131072, min(131071, round(radius * math.sin(radians))))
        angle, magnitude = model.vector(x, y)
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        worst_angle = max(worst_angle, abs(model.wrap16(round(angle - expected))))
        worst_gain = max(worst_gain, abs(magnitude / math.hypot(x, y) - 1.6467602))
    print(f"  vectoring: worst angle error {worst_angle}, worst gain error {worst_gain:.5f}")
    assert worst_angle <= 6
    assert worst_gain < 0.001

    # Check the literal edge values
    assert model.vector(0, 0) == (sum(model.ATAN), 0)
    assert model.vector(-131072, 0)[1] > 0


def test_log():
    worst = 0.0
    for value in range(1, 1 << 20, 97):
        log = model.angle_and_log(value, 0)[1]
        shift = max(0, model.leading_one(value) - 16)
        magnitude = model.vector(value >> shift, 0)[1]
        expected = math.log2(magnitude) + shift
        worst = max(worst, abs(log / 1024 - expected))
    print(f"  LOG: worst error {worst * 1024:.2f} of 1,024 per octave")

    # The correction table has 16 segments, so up to about 14 of 1,024 is expected
    assert worst * 1024 < 14
    assert model.angle_and_log(0, 0) == (sum(model.ATAN), 0)


# Correlation

def test_twiddle_table():
    table = model.twiddle_table()
    for m, word in enumerate(table):
        c, d, d_minus_c, c_plus_d = model.twiddle_fields(word)
        assert d_minus_c == d - c and c_plus_d == c + d
        expected = 16384 * cmath.exp(-2j * math.pi * m / SAMPLES)
        assert abs(complex(c, d) - expected) < 12, (m, c, d)


def test_single_tone():
    table = model.twiddle_table()
    f = 37
    amplitude = 1000 * cmath.exp(0.7j)
    capture = []
    for n in range(SAMPLES):
        x = amplitude * cmath.exp(2j * math.pi * f * n / SAMPLES)
        capture.append(model.unsigned(round(x.real), 16) | model.unsigned(round(x.imag), 16) << 16)
    responses = model.correlate(capture, table, base=f, step=5)
    re, im = responses[0]
    assert abs(complex(re, im) - 16384 * amplitude) < 0.002 * 16384 * abs(amplitude), (re, im)
    for k in range(1, BINS):
        assert abs(complex(*responses[k])) < 0.002 * 16384 * abs(amplitude), (k, responses[k])


def test_pair_index():
    indices = [model.pair_index(i, j) for i, j in model.pairs()]
    assert indices == list(range(28)), indices


# Recovery of planted channels

def check_recovery(name, tolerance):
    case, result = generated(name)
    print(f"  {name}: DELAY {result.delay}")
    print(f"  {name}: PHASE {result.phase}")
    print(f"  {name}: GAIN  {result.gain}")
    errors = recovery_errors(result, case.channel.planted(), tolerance)
    assert not errors, "\n".join(errors[:10])


def test_recovery_nominal():
    check_recovery("nominal", STRONG)


def test_recovery_second():
    check_recovery("second", STRONG)


def test_recovery_wrap():
    check_recovery("wrap", STRONG)
    case, result = generated("wrap")

    # Check that the case reaches the wrap in phase and in slope
    assert max(abs(value) for value in result.delay) >= 31000
    assert sum(1 for value in result.phase if abs(value) > 30000) >= 5


def test_recovery_weak():
    check_recovery("weak", WEAK)


def test_zero():
    case, result = generated("zero")
    for p in range(PANELS):
        if p not in (2, 5):
            assert result.delay[p] == 0 and result.phase[p] == 0 and result.gain[p] == 0, p
    assert result.phase[2] != 0 and result.phase[5] != 0


def test_beyond_limit_is_caught():
    # A slope beyond half a turn per bin step unwraps the other way, and the check must report it
    rng = random.Random(11)
    params = Params(base=1, step=4)
    channel = gen_cases.build_channel(rng, {3: (0.2, 0.55, 0.5)})
    samples = gen_cases.synthesize(channel, params, rng, noise=1.0)
    result = model.run_round(params, samples)
    errors = recovery_errors(result, channel.planted(), STRONG)
    print(f"  beyond the limit: {errors[0] if errors else 'no error'}")
    assert any(error.startswith("panel 3: DELAY") for error in errors)
    assert not any(error.startswith("panel 1:") for error in errors)


def test_edge_paths_covered():
    counts = {"zero response": 0, "no shift": 0, "shift": 0, "short magnitude": 0, "negative x": 0}
    for name in gen_cases.CASES:
        case, result = generated(name)
        for t in range(PANELS):
            for j in range(PANELS):
                if t == j:
                    continue
                for re, im in result.responses[t][j]:
                    v = max(abs(re), abs(im))
                    s = max(0, model.leading_one(v) - 16)
                    magnitude = model.vector(re >> s, im >> s)[1]
                    counts["zero response"] += v == 0
                    counts["no shift"] += v > 0 and s == 0
                    counts["shift"] += s > 0
                    counts["short magnitude"] += 0 < magnitude < 1024
                    counts["negative x"] += re < 0
    print(f"  edge paths: {counts}")
    assert all(counts.values()), counts


# Case files

def test_case_files_current():
    for name in gen_cases.CASES:
        case, _ = generated(name)
        folder = gen_cases.CASES_DIR / name
        for file_name, text in gen_cases.case_text(case).items():
            path = folder / file_name
            assert path.exists(), f"{path} is missing, run model/gen_cases.py"
            assert path.read_text() == text, f"{path} is out of date, run model/gen_cases.py"
        print(f"  {name}: files match the generator")


def test_command_flags_bad_results():
    source = gen_cases.CASES_DIR / "nominal"
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch) / "nominal"
        folder.mkdir()
        for file_name in ("params.hex", "samples.hex", "results.hex", "coef.hex"):
            shutil.copy(source / file_name, folder / file_name)
        with contextlib.redirect_stdout(io.StringIO()):
            assert model.main(["copepodin_model.py", str(folder)]) == 0

        # Corrupt one result word and expect a failure
        lines = (folder / "results.hex").read_text().splitlines()
        lines[3] = f"{int(lines[3], 16) ^ 1:08x}"
        (folder / "results.hex").write_text("\n".join(lines) + "\n")
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = model.main(["copepodin_model.py", str(folder)])
        assert status == 1 and "results.hex: 1 words differ" in output.getvalue(), output.getvalue()


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        print(f"{name}")
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
