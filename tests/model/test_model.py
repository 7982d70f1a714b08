#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Self-checks of the lto reference model
# ----------------------------------------------------------------------------
import filecmp
import sys
import tempfile
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cycles                                           # noqa: E402
import gen_cases                                        # noqa: E402
import lto_model as model                               # noqa: E402
from lto_model import Flags, OpCount, Scalar, Vector    # noqa: E402

CASE_FILES = ("beats.memh", "config.memh", "expect.memh", "model.txt")
_runs = {}


def case_run(name):
    if name not in _runs:
        case = next(c for c in gen_cases.CASES if c.name == name)
        _runs[name] = (case,) + gen_cases.run_case(case)
    return _runs[name]


# ----------------------------------------------------------------------------
# BFP primitives
# ----------------------------------------------------------------------------
def test_leading_sign_bits():
    assert model.leading_sign_bits(0) == 23
    assert model.leading_sign_bits(-1) == 23
    assert model.leading_sign_bits(1) == 22
    assert model.leading_sign_bits(1 << 22) == 0
    assert model.leading_sign_bits(-(1 << 22)) == 1
    assert model.leading_sign_bits(-(1 << 23)) == 0
    assert model.headroom([0, 3, -5]) == 20


def test_scalar_normalization():
    assert model.normalize_scalar(0, 7) == Scalar(0, 0)
    assert model.normalize_scalar(1, 0) == Scalar(1 << 22, -22)
    assert model.normalize_scalar(-1, 0) == Scalar(-(1 << 23), -23)
    assert model.normalize_scalar(3 << 40, 0) == Scalar(3 << 21, 19)
    big = (1 << 48) + 12345
    assert model.normalize_scalar(big, -5) == Scalar(big >> 26, 21)


def test_division():
    flags, ops = Flags(), OpCount()
    q = model.divide(Scalar(3 << 21, 0), Scalar(1 << 22, 0), flags, ops)
    assert q == Scalar(3 << 21, -22) and not flags.divzero
    q = model.divide(Scalar(-(1 << 22), 4), Scalar(3 << 21, 1), flags, ops)
    assert q == Scalar(-((1 << 44) // (3 << 21)), -19)
    assert model.divide(Scalar(0, 3), Scalar(1 << 22, 0), flags, ops) == Scalar(0, 0)
    assert not flags.divzero
    assert model.divide(Scalar(0, 0), Scalar(0, 0), flags, ops) == Scalar(0, 0)
    assert flags.divzero


def test_update():
    ops = OpCount()
    v = Vector([1 << 20, -(1 << 19), 0, 0], -20)
    u = Vector([1 << 10, 1 << 10, 0, -(1 << 10)], -10)
    c = Scalar(1 << 22, -22)
    out = model.update(v, c, u, ops)
    assert out.e == -20
    assert out.m == [1 << 21, 1 << 19, 0, -(1 << 20)]
    zero = model.update(Vector([0] * 4, 5), Scalar(0, 0), u, ops)
    assert zero.e == 5 and zero.m == [0] * 4


def test_round_scaled():
    assert model.round_scaled(3, -1, 0) == 2
    assert model.round_scaled(-3, -1, 0) == -1
    assert model.round_scaled(5, 2, 1) == 40


# ----------------------------------------------------------------------------
# Pass level
# ----------------------------------------------------------------------------
def test_lane_count_invariance():
    for name in ("nominal", "zero"):
        case, pulse, samples, symbols, result = case_run(name)
        other = model.run_pass(samples, symbols, result.config, lanes=5)
        assert model.tap_words(result) == model.tap_words(other)
        assert model.results_words(result) == model.results_words(other)
        assert result.iterations_register == other.iterations_register


def test_matrix_image():
    case, pulse, samples, symbols, result = case_run("nominal")
    matrix = result.builds[0].matrix
    for lanes, count in ((4, 256), (5, 224)):
        image = matrix.words(lanes)
        assert len(image) == count
        for row in (0, 17, 31):
            word = image[32 * (row // lanes) + 5]
            field_value = (word >> (24 * (row % lanes))) & 0xFFFFFF
            assert field_value == matrix.m[row][5] & 0xFFFFFF


def test_zero_lane_outcome():
    case, pulse, samples, symbols, result = case_run("zero")
    assert result.flags.divzero and not result.flags.tapsat
    assert result.rx_taps == [0] * 32
    assert result.tx_coefficients == [0, 64, 0, 0]
    assert result.iterations_register == 0x10101030


def test_tolerance_stop():
    case, pulse, samples, symbols, result = case_run("short")
    assert result.iteration_counts == [2, 2, 1]


def test_faint_outcome():
    case, pulse, samples, symbols, result = case_run("faint")
    assert result.iteration_counts == [16, 6, 16]
    assert result.flags.tapsat and not result.flags.divzero
    assert result.flags.clamped_quotients == 1
    assert min(tx.g.head for tx in result.tx) >= 8
    assert -2048 in result.rx_taps and 2047 in result.rx_taps
    assert 127 in result.tx_coefficients


def test_sparse_outcome():
    case, pulse, samples, symbols, result = case_run("sparse")
    assert result.h_q[31] != 0 and result.config.delay >= 30
    assert result.d_noise != 0 and not result.flags.divzero

    # RX taps quantized by a left shift, some negative and inside the tap range
    shift = result.x.e + 14
    assert shift >= 0
    inside = [m for m in result.x.m[:31] if m < 0 and (m << shift) >= -2048]
    assert inside and result.flags.tapsat


def block_exponent(values):
    t = 0
    while any(not -model.MANTISSA_LIMIT <= (v >> t) < model.MANTISSA_LIMIT for v in values):
        t += 1
    return t


def test_column_never_sets_block_exponent():
    rng = np.random.default_rng(77)
    builds = [b for c in gen_cases.CASES for b in case_run(c.name)[-1].builds]
    for _ in range(150):
        scale = 2.0 ** rng.integers(0, 15)
        h_q = np.clip(np.round(rng.standard_normal(32) * scale), -32768, 32767).astype(int)
        d_noise = int(rng.integers(0, 1 << int(rng.integers(1, 40))))
        builds.append(model.build_system(Vector(h_q.tolist(), -8), d_noise,
                                         int(rng.integers(0, 64)), 4, Flags()))
    for build in builds:
        rest = [v for i, row in enumerate(build.entries) for j, v in enumerate(row)
                if (i == j) or (i < 31 and j < 31)]
        assert block_exponent(rest) == build.t


def test_beta_in_every_unstopped_iteration():
    for name in ("nominal", "short"):
        case, pulse, samples, symbols, result = case_run(name)
        for iterations in result.rounds:
            for step in iterations[:-1]:
                assert step.beta is not None
            last = iterations[-1]
            stopped = len(iterations) < result.config.iter_max
            assert (last.beta is None) == stopped
        for tx in result.tx:
            assert all(step.beta is not None for step in tx.iterations)


# ----------------------------------------------------------------------------
# Cycle table
# ----------------------------------------------------------------------------
def test_solve_cycles():
    case, pulse, samples, symbols, result = case_run("nominal")
    assert cycles.solve_cycles(result, 4) == 24585
    assert cycles.solve_cycles(result, 5) == 22339
    case, pulse, samples, symbols, result = case_run("short")
    assert cycles.solve_cycles(result, 4) == 6683
    config = model.Config(lane=5, iter_max_field=5)
    result = model.run_pass(samples, symbols, config, lanes=4)
    assert cycles.solve_cycles(result, 4) == 10890


def test_operation_formulas():
    four, five = cycles.operations(4), cycles.operations(5)
    assert (four["lags"], five["lags"]) == (152, 127)
    assert (four["matrix_words"], five["matrix_words"]) == (286, 258)
    assert (four["tx_convolution"], five["tx_convolution"]) == (279, 231)
    assert (four["matvec"], five["matvec"]) == (264, 232)


def test_nominal_against_float():
    case, pulse, samples, symbols, result = case_run("nominal")
    comparison = gen_cases.float_comparison(result)
    exact = comparison["exact"]
    assert exact["rx_error"].max() < 2.0
    assert exact["alpha_error"] < 1.0
    assert exact["tx_error"].max() < 1.0
    assert not result.flags.divzero and not result.flags.tapsat


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
# The dump's floating-point reference comes from numpy's linear algebra,
# whose last printed digit differs between numpy builds: a number with a
# decimal point may differ by one unit in its last place.
def same_dump(stored, generated):
    stored_words = stored.split()
    generated_words = generated.split()
    if len(stored_words) != len(generated_words):
        return False
    for old, new in zip(stored_words, generated_words):
        if old == new:
            continue
        if "." not in old or "." not in new:
            return False
        try:
            places = len(old.rstrip(",]").split(".")[1])
            if places != len(new.rstrip(",]").split(".")[1]):
                return False
            if abs(float(old.rstrip(",]")) - float(new.rstrip(",]"))) > 1.01 * 10.0 ** -places:
                return False
        except ValueError:
            return False
    return True


def test_case_files_current():
    with tempfile.TemporaryDirectory() as scratch:
        for case in gen_cases.CASES:
            case_, pulse, samples, symbols, result = case_run(case.name)
            comparison = gen_cases.float_comparison(result)
            directory = Path(scratch) / case.name
            gen_cases.write_case(case, pulse, samples, symbols, result, comparison, directory)
            for name in CASE_FILES:
                stored = ROOT / "tests" / "cases" / case.name / name
                assert stored.exists(), f"{stored} missing"
                if name == "model.txt":
                    same = same_dump(stored.read_text(), (directory / name).read_text())
                else:
                    same = filecmp.cmp(stored, directory / name, shallow=False)
                assert same, f"{stored} differs from the generator output"


def test_case_file_shapes():
    for case in gen_cases.CASES:
        folder = ROOT / "tests" / "cases" / case.name
        for name, lines, digits in (("beats.memh", 1024, 41), ("config.memh", 8, 8),
                                    ("expect.memh", 64, 16)):
            text = (folder / name).read_text().split("\n")
            assert text[-1] == "" and len(text) == lines + 1, f"{folder / name} line count"
            for line in text[:-1]:
                assert len(line) == digits and all(ch in "0123456789abcdef" for ch in line)


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
