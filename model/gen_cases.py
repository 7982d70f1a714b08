#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench case generator for the lto pass
# ----------------------------------------------------------------------------
import argparse
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import channel
import cycles
import float_reference
from lto_model import Config, STATUS_ABORTED, STATUS_DIVZERO, STATUS_TAPSAT
from lto_model import results_words, run_pass, tap_words

ROOT       = Path(__file__).resolve().parent.parent
CASES_DIR  = ROOT / "tests" / "cases"
COMMAND    = "python3 model/gen_cases.py"
FAR_STATUS = 0xC5A39E61


@dataclass
class Case:
    name: str
    lane: int
    pulse: object
    noise_rms: float
    seed: int
    force: bool = True
    iter_max: int = 16
    delay: int = 20
    tol: int = 0x80
    silent: bool = False
    copies: dict = None


CASES = [
    Case("nominal", lane=5, pulse=channel.nominal_pulse, noise_rms=2.0, seed=101),
    Case("illcond", lane=2, pulse=channel.long_tail_pulse, noise_rms=0.1, seed=202),
    Case("zero",    lane=7, pulse=channel.nominal_pulse, noise_rms=2.0, seed=303, silent=True),
    Case("short",   lane=0, pulse=channel.nominal_pulse, noise_rms=2.0, seed=404,
         force=False, iter_max=2, delay=12, tol=0x01),
    Case("faint",   lane=3, pulse=channel.faint_pulse, noise_rms=0.3, seed=1894,
         force=False, iter_max=0, delay=39, tol=0xF1),
    Case("sparse",  lane=6, pulse=None, noise_rms=0.0, seed=3918,
         force=False, iter_max=2, delay=31, copies={27: -10, 29: -25, 31: -36}),
    Case("clamp",   lane=4, pulse=channel.long_tail_pulse, noise_rms=0.5, seed=520,
         force=False, iter_max=1, delay=42),
    Case("lasttap", lane=1, pulse=channel.faint_pulse, noise_rms=1.0, seed=600,
         force=False, iter_max=1, delay=21),
]


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------
def run_case(case):
    if case.copies:
        pulse = channel.sparse_pulse(case.copies)
        samples, symbols = channel.sparse_windows(case.copies, case.seed)
    else:
        pulse = case.pulse()
        samples, symbols = channel.make_windows(pulse, case.noise_rms, case.seed, case.silent)
    config = Config(lane=case.lane, force=case.force, iter_max_field=case.iter_max,
                    delay=case.delay, tol_field=case.tol, far_status=FAR_STATUS)
    result = run_pass(samples, symbols, config, lanes=4)
    check = run_pass(samples, symbols, config, lanes=5)
    assert same_outputs(result, check), f"{case.name}: MAC_LANES 4 and 5 differ"
    return pulse, samples, symbols, result


def same_outputs(first, second):
    return (tap_words(first) == tap_words(second)
            and results_words(first) == results_words(second)
            and first.iterations_register == second.iterations_register)


def float_comparison(result):
    h0 = np.array(result.h_q, dtype=float) / 256.0
    noise = result.d_noise / 65536.0
    delay = result.config.delay
    exact_x, exact_c, exact_history = float_reference.run_pass(h0, noise, delay)
    cg_x, cg_c, _ = float_reference.run_pass(h0, noise, delay, result.iteration_counts)
    fixed_taps = np.array(result.rx_taps, dtype=float)
    fixed_coefficients = np.array(result.tx_coefficients, dtype=float)
    sweep = float_reference.delay_sweep(h0, noise) if result.d_noise else {}
    comparison = {"history": exact_history, "sweep": sweep, "loss": None}
    if result.d_noise:
        c_prime = np.array(result.tx[-1].c_prime.m) / 2.0 ** 22
        comparison["loss"] = float_reference.quantized_loss(h0, noise, delay, c_prime,
                                                             result.rx_taps)
    for name, x, c_prime in (("exact", exact_x, exact_c), ("cg", cg_x, cg_c)):
        taps, coefficients = float_reference.outputs(x, c_prime)
        comparison[name] = {
            "taps": taps,
            "coefficients": coefficients,
            "rx_error": np.abs(fixed_taps[:31] - taps[:31]),
            "alpha_error": abs(fixed_taps[31] - taps[31]),
            "tx_error": np.abs(fixed_coefficients - coefficients),
        }
    return comparison


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def expect_lines(result):
    lane = result.config.lane
    words = tap_words(result)
    memory = results_words(result)
    flags = result.status & (STATUS_DIVZERO | STATUS_TAPSAT | STATUS_ABORTED)
    lines = [result.iterations_register, flags, cycles.solve_cycles(result), result.noise_acc]
    lines += words
    lines += [memory[12 * lane + k] for k in range(11)]
    lines += [memory.get(96 + k, 0) for k in range(24)]
    lines += [memory[120 + k] for k in range(8)]
    lines += [saturation_mask(result)]
    lines += [0] * (64 - len(lines))
    assert len(lines) == 64
    return lines


# RX tap i in bit i, TX coefficient j in bit 32 + j
def saturation_mask(result):
    return sum(1 << k for k, saturated in enumerate(result.saturated_outputs) if saturated)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            assert 0 <= value < 16 ** digits
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, pulse, samples, symbols, result, comparison, directory):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "beats.memh", channel.beats(samples, symbols, case.lane), 41)
    config = result.config
    write_hex(directory / "config.memh",
              [case.lane, config.ctrl(), config.tol_field, config.far_status, 0, 0, 0, 0], 8)
    write_hex(directory / "expect.memh", expect_lines(result), 16)
    (directory / "model.txt").write_text(report(case, pulse, samples, result, comparison))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def fmt_scalar(s):
    return f"{s.m:9d}*2^{s.e:<4d} ({s.value():.6g})"


def row_text(values, width=7, per_line=8):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("  " + " ".join(f"{v:{width}}" for v in values[start:start + per_line]))
    return "\n".join(lines)


def report(case, pulse, samples, result, comparison):
    config = result.config
    out = [f"lto case {case.name}: generated by `{COMMAND}`, do not edit", ""]
    out.append(f"lane {config.lane}  CTRL 0x{config.ctrl():08x}  TOL 0x{config.tol_field:02x}  "
               f"FORCE {int(config.force)}  ITER_MAX {config.iter_max}  DELAY {config.delay}  "
               f"far_status 0x{config.far_status:08x}")
    out.append(f"channel noise rms {case.noise_rms} LSB, seed {case.seed}, "
               f"samples beyond +-120: {100 * channel.clip_fraction(samples):.3f} %")
    if case.copies:
        out.append(f"sparse samples per window (cursor: count) {case.copies}, window 8 zero")
    out.append("channel pulse (LSB):")
    out.append(row_text([f"{v:.2f}" for v in pulse]))
    out.append("")
    out.append("correlator acc:")
    out.append(row_text(result.acc, 9))
    out.append("h_q (1/256 LSB):")
    out.append(row_text(result.h_q))
    out.append(f"noise_acc {result.noise_acc} (0x{result.noise_acc:012x})  d_noise {result.d_noise}")
    out.append("")

    for index, build in enumerate(result.builds):
        out.append(f"build {index + 1}: e_h {build.h.e}  e_R {build.e_r}  t {build.t}  "
                   f"e_A {build.matrix.e}  H(A) {build.matrix.head}  e_b {build.rhs.e}  "
                   f"cond {np.linalg.cond(build.matrix.values()):.4g}")
        out.append("  h mantissas:")
        out.append(row_text(build.h.m, 7))
        out.append("  lag mantissas:")
        out.append(row_text(build.lags, 9))
        if index < len(result.rounds):
            out.append(f"round {index + 1}:")
            for k, step in enumerate(result.rounds[index]):
                beta = fmt_scalar(step.beta) if step.beta else "-"
                out.append(f"  {k + 1:2d} pAp {fmt_scalar(step.p_ap)}  alpha {fmt_scalar(step.alpha)}")
                out.append(f"     rr_new {fmt_scalar(step.rr_new)}  beta {beta}  "
                           f"e_x {step.x_exponent}  e_Ap {step.ap_exponent}  H(Ap) {step.ap_head}")
        if index < len(result.tx):
            tx = result.tx[index]
            out.append(f"tx solve {index + 1}: e_g {tx.g.e}  H(g) {tx.g.head}  "
                       f"Gamma {tx.gamma} at 2^{tx.e_gamma}")
            out.append(f"  q {tx.q.m[:4]} at 2^{tx.q.e}  c {tx.c.m[:4]} at 2^{tx.c.e}")
            out.append(f"  c' {tx.c_prime.m} at 2^{tx.c_prime.e}  "
                       f"({', '.join(f'{m / 2 ** 22:.5f}' for m in tx.c_prime.m)})")
        out.append("")

    exact = comparison["exact"]
    cg = comparison["cg"]
    out.append("RX taps (tap 31 is alpha): fixed, float exact, float CG with the same counts")
    for i, tap in enumerate(result.rx_taps):
        out.append(f"  {i:2d} {tap:6d} {exact['taps'][i]:10.2f} {cg['taps'][i]:10.2f}")
    out.append(f"TX coefficients: {result.tx_coefficients}  float exact "
               f"{np.round(exact['coefficients'], 2).tolist()}")
    out.append(f"max error vs exact: RX {exact['rx_error'].max():.2f} LSB, alpha "
               f"{exact['alpha_error']:.2f}, TX {exact['tx_error'].max():.2f}")
    out.append(f"max error vs CG:    RX {cg['rx_error'].max():.2f} LSB, alpha "
               f"{cg['alpha_error']:.2f}, TX {cg['tx_error'].max():.2f}")
    errors = " ".join(f"{10 * np.log10(h['mse']):.2f}" for h in comparison["history"] if h["mse"] > 0)
    out.append(f"float MSE per round: {errors} dB")
    if comparison["loss"]:
        out.append("last system MSE, exact solution %.3f dB, fixed-point taps %.3f dB"
                   % comparison["loss"])
    sweep = comparison["sweep"]
    if sweep:
        best = min(sweep, key=sweep.get)
        out.append(f"first-build MSE over DELAY: best D {best} at {10 * np.log10(sweep[best]):.2f} dB, "
                   f"D {config.delay} at {10 * np.log10(sweep[config.delay]):.2f} dB")
    out.append("")

    out.append(f"ITERATIONS 0x{result.iterations_register:08x}  STATUS 0x{result.status:04x}  "
               f"DIVZERO {int(result.flags.divzero)}  TAPSAT {int(result.flags.tapsat)}  "
               f"clamped quotients {result.flags.clamped_quotients}  "
               f"saturated entries {result.flags.saturated_entries}  "
               f"left-shifted products {result.ops.product_left_shifts}")
    saturated = [k for k, flag in enumerate(result.saturated_outputs) if flag]
    out.append(f"saturated outputs: RX taps {[k for k in saturated if k < 32]}  "
               f"TX coefficients {[k - 32 for k in saturated if k >= 32]}  "
               f"(mask 0x{saturation_mask(result):09x})")
    out.append("tap words:")
    out += [f"  {word:016x}" for word in tap_words(result)]
    out.append("")
    out.append(f"operation cycles ({cycles.SOURCE}):     MAC_LANES 4  MAC_LANES 5")
    four, five = cycles.operations(4), cycles.operations(5)
    for name in four:
        out.append(f"  {name:28s} {four[name]:11d} {five[name]:12d}")
    out.append("cycles per step:                    RTL       plan")
    for name, count, plan in cycles.breakdown(result):
        out.append(f"  {name:28s} {count:9d} {plan:10d}")
    out.append(f"  {'SOLVE_CYCLES':28s} {cycles.solve_cycles(result):9d} "
               f"{cycles.plan_solve_cycles(result):10d}")
    out.append(f"  {'SOLVE_CYCLES, MAC_LANES 5':28s} {cycles.solve_cycles(result, 5):9d}")
    for label, spread in (("pass estimate, 1 in 8 beats", True), ("pass estimate, back to back", False)):
        out.append(f"  {label:28s} {cycles.pass_estimate(result, spread):9d} "
                   f"{cycles.plan_pass_cycles(result, spread):10d}")
    return "\n".join(out) + "\n"


def summary(case, result, comparison):
    exact = comparison["exact"]
    cg = comparison["cg"]
    print(f"== {case.name}  lane {case.lane}  ITERATIONS 0x{result.iterations_register:08x}  "
          f"DIVZERO {int(result.flags.divzero)}  TAPSAT {int(result.flags.tapsat)}")
    print(f"   h_q {result.h_q}")
    print(f"   noise_acc {result.noise_acc}  d_noise {result.d_noise}")
    conditions = " ".join(f"{h['condition']:.3g}" for h in comparison["history"])
    print(f"   e_A per build {[b.matrix.e for b in result.builds]}  cond {conditions}")
    for index, iterations in enumerate(result.rounds):
        print(f"   round {index + 1} rr " + " ".join(f"{s.rr_new.value():.3g}" for s in iterations))
    print(f"   RX taps {result.rx_taps}")
    print(f"   vs float exact: RX max {exact['rx_error'].max():.2f} LSB, alpha "
          f"{exact['alpha_error']:.2f}, TX max {exact['tx_error'].max():.2f}")
    print(f"   vs float CG:    RX max {cg['rx_error'].max():.2f} LSB, alpha "
          f"{cg['alpha_error']:.2f}, TX max {cg['tx_error'].max():.2f}")
    if comparison["loss"]:
        print("   last system MSE: exact %.3f dB, fixed-point taps %.3f dB" % comparison["loss"])
    print(f"   TX coefficients {result.tx_coefficients}  "
          f"float {np.round(exact['coefficients'], 2).tolist()}")
    print(f"   SOLVE_CYCLES {cycles.solve_cycles(result)} ({cycles.SOURCE}), "
          f"plan {cycles.plan_solve_cycles(result)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the lto testbench cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    for case in CASES:
        if args.cases and case.name not in args.cases:
            continue
        pulse, samples, symbols, result = run_case(case)
        comparison = float_comparison(result)
        write_case(case, pulse, samples, symbols, result, comparison, args.out / case.name)
        summary(case, result, comparison)


if __name__ == "__main__":
    main()
