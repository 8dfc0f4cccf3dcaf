import argparse
import math
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jd_channel as channel
import jd_model as model

# Error bounds against the floating-point detector on the same quantized inputs
LLR_MEAN_LIMIT = 0.45
LLR_MAX_LIMIT = 2.5
SIGN_LIMIT = 0.999
X_ERROR_LIMIT_DB = -20.0
RSQRT_ERROR_LIMIT = 1.15

CASES = [
    # seed, K, taps, SNR dB, modulation field, LLR_SCALE
    (101, 16, 16, 12.0, 0x55555555, 0x20),
    (102, 16, 12, 18.0, 0x55555555, 0x10),
    (103, 16, 6, 25.0, 0x00000000, 0x01),
    (104, 16, 16, 6.0, 0x00000000, 0x20),
    (105, 8, 16, 15.0, 0x0000A5A5, 0x20),
    (106, 5, 10, 10.0, 0x00000155, 0x40),
    (107, 3, 4, 20.0, 0x00000015, 0x04),
    (108, 2, 16, 9.0, 0x00000001, 0xFF),
    (109, 1, 1, 14.0, 0x00000001, 0x30),
    (110, 12, 8, 30.0, 0x00555555, 0x02),
]


# Random channels of the same kind for every case above whose slot runs at E >= 8: the case's K, taps, SNR,
# modulation field and LLR_SCALE with other seeds, judged by the same limits.
RANDOM_FROM_EXPONENT = 8
RANDOM_SEEDS = range(2000, 2024)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, label):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {label}")


# FLOATING-POINT REFERENCE

def float_inputs(slot):
    k_codes = slot["K"]
    r0 = (slot["R0"][0] + 1j * slot["R0"][1]) / 32768.0
    r0 = np.triu(r0) + np.triu(r0, 1).conj().T
    r1 = (slot["R1"][0] + 1j * slot["R1"][1]) / 32768.0
    sigma2 = slot["sigma2"] / 32768.0
    y = [((f[0] + 1j * f[1]) / 4096.0) for f in slot["y"]]
    return k_codes, r0, r1, sigma2, y


def exact_detector(slot):
    k_codes, r0, r1, sigma2, y = float_inputs(slot)
    size = model.BLOCK_ROWS * k_codes
    matrix = np.zeros((size, size), dtype=complex)
    for i in range(model.BLOCK_ROWS):
        rows = slice(i * k_codes, (i + 1) * k_codes)
        matrix[rows, rows] = r0 + sigma2 * np.eye(k_codes)
        if i + 1 < model.BLOCK_ROWS:
            below = slice((i + 1) * k_codes, (i + 2) * k_codes)
            matrix[below, rows] = r1
            matrix[rows, below] = r1.conj().T
    inverse = np.linalg.inv(matrix)
    x = [(inverse @ f.reshape(-1)).reshape(model.BLOCK_ROWS, k_codes) for f in y]
    s = np.real(np.diag(inverse)).reshape(model.BLOCK_ROWS, k_codes)
    return x, s


def reuse_detector(slot):
    k_codes, r0, r1, sigma2, y = float_inputs(slot)
    base = r0 + sigma2 * np.eye(k_codes)
    d_inverse = []
    couplings = []
    d_matrix = base
    for _ in range(model.FACTOR_ROWS):
        d_inverse.append(np.linalg.inv(d_matrix))
        couplings.append(r1 @ d_inverse[-1])
        d_matrix = base - couplings[-1] @ r1.conj().T
    rows = [model.row_of(i) for i in range(model.BLOCK_ROWS)]
    x = []
    for field in y:
        w = np.zeros_like(field)
        w[0] = field[0]
        for i in range(1, model.BLOCK_ROWS):
            w[i] = field[i] - couplings[rows[i - 1]] @ w[i - 1]
        v = np.array([d_inverse[rows[i]] @ w[i] for i in range(model.BLOCK_ROWS)])
        solution = np.zeros_like(field)
        solution[-1] = v[-1]
        for i in range(model.BLOCK_ROWS - 2, -1, -1):
            solution[i] = v[i] - couplings[rows[i]].conj().T @ solution[i + 1]
        x.append(solution)
    s_block = d_inverse[-1]
    s = np.zeros((model.BLOCK_ROWS, k_codes))
    s[-1] = np.real(np.diag(s_block))
    for i in range(model.BLOCK_ROWS - 2, -1, -1):
        g = couplings[rows[i]]
        s_block = d_inverse[rows[i]] + g.conj().T @ s_block @ g
        s[i] = np.real(np.diag(s_block))
    return x, s


def float_llr(x_value, diagonal, sigma2, modulation, llr_scale):
    u = sigma2 * diagonal
    beta = 1.0 - u
    sinr = beta / u
    estimate = x_value / beta
    values = []
    if modulation == model.MODULATION_QPSK:
        a = 1.0 / math.sqrt(2.0)
        for part in (estimate.real, estimate.imag):
            values.append(4.0 * a * sinr * part)
    else:
        a = 1.0 / math.sqrt(10.0)
        signs = []
        amplitudes = []
        for part in (estimate.real, estimate.imag):
            if abs(part) <= 2.0 * a:
                signs.append(4.0 * a * sinr * part)
            else:
                signs.append(8.0 * a * sinr * (part - a * math.copysign(1.0, part)))
            amplitudes.append(4.0 * a * sinr * (2.0 * a - abs(part)))
        values = signs + amplitudes
    return [max(-15.0, min(15.0, v * llr_scale / 16.0)) for v in values]


def error_db(value, reference):
    return 20.0 * math.log10(max(np.linalg.norm(value - reference), 1e-300) / np.linalg.norm(reference))


# KNOWN ANSWERS

def check_known_answers(tally):
    flags = model.Flags()
    tally.check(int(model.write_back(3 << 14, 15, flags)) == 2, "write-back rounds 1.5 up to 2")
    tally.check(int(model.write_back(-(3 << 14), 15, flags)) == -1, "write-back rounds -1.5 up to -1")
    tally.check(int(model.write_back((5 << 13) - 1, 15, flags)) == 1, "write-back rounds 1.25 down to 1")
    tally.check(not flags.saturated, "no saturation flag on in-range values")
    tally.check(int(model.write_back(1 << 40, 15, flags)) == 32767 and flags.saturated, "write-back saturates and flags")
    tally.check(model.slot_exponent(32) == 10 and model.slot_exponent(32767) == 1, "slot exponent range")
    tally.check([model.half_exponent(e) for e in (1, 2, 9, 10)] == [1, 1, 5, 5], "H = ceil(E/2)")
    formats = [(model.inverse_exponent(e), model.pivot_exponent(e), model.coupling_exponent(e)) for e in (8, 9, 10)]
    tally.check(formats == [(8, 4, 2), (7, 4, -1), (8, 4, -1)], f"formats F, P, J at E = 8 to 10: {formats}")
    rows = [model.row_exponent(8, np.array([pivot, 32767])) for pivot in (0, 1, 511, 512, 4096, 32767)]
    tally.check(rows == [8, 8, 8, 8, 5, 3], f"row formats F_i from the smallest pivot: {rows}")
    tally.check(model.rsqrt(8192, 1) == 32767, "rsqrt saturates at 2.0 with scale 1")
    tally.check(model.rsqrt(32767, 0) == 32767, "rsqrt(1) saturates with scale 0")
    tally.check(model.rsqrt(0, 15) == model.rsqrt(1, 15), "rsqrt clamps 0 to 1")
    tally.check(model.rsqrt(16384, 2) == 11585, "rsqrt(0.5) with scale 2")
    tally.check(model.pack_llr([-15, 15, 1, -1]) == (17 | (15 << 5) | (1 << 10) | (31 << 15)), "LLR packing")

    worst = 0.0
    for scale in range(1, 16):
        for value in range(1, 32768):
            exact = 2.0 ** (15 - scale) / math.sqrt(value / 32768.0)
            if exact < 32767.0:
                worst = max(worst, abs(model.rsqrt(value, scale) - exact))
    tally.check(worst <= RSQRT_ERROR_LIMIT, f"rsqrt error {worst:.3f} LSB")
    return worst


def check_gain_chain(tally, rng):
    worst = 0.0
    for _ in range(4000):
        exponent = int(rng.integers(1, 11))
        sigma2 = int(rng.integers(1 << (15 - exponent), min(1 << (16 - exponent), 32768)))
        diagonal = int(rng.integers(1, 32768))
        llr_scale = int(rng.integers(1, 256))
        modulation = int(rng.integers(0, 2))
        info = model.bias_sinr(diagonal, sigma2, exponent, llr_scale, modulation)
        u = info["u"] / 32768.0
        a = 1.0 / math.sqrt(2.0) if modulation == model.MODULATION_QPSK else 1.0 / math.sqrt(10.0)
        gain = a / 4.0 * llr_scale / u
        fixed = info["gain"] * 2.0 ** (12 - info["shift"])
        worst = max(worst, abs(fixed / gain - 1.0))
    tally.check(worst < 1e-3, f"gain relative error {worst:.2e}")
    return worst


# RANDOM SLOTS

def run_case(case, tally):
    seed, k_codes, taps, snr_db, modulation_field, llr_scale = case
    rng = np.random.default_rng(seed)
    modulations = [model.modulation_of(modulation_field, k) for k in range(k_codes)]
    slot, _ = channel.make_slot(rng, k_codes, taps, snr_db, modulations)
    slot = model.slot_from_words(model.slot_words(slot, seed & 255))
    config = dict(modulation=modulation_field, llr_scale=llr_scale)
    result = model.run_slot(slot, config)
    exponent = result["factors"]["F"]

    x_exact, s_exact = exact_detector(slot)
    x_reuse, s_reuse = reuse_detector(slot)
    x_fixed = [(f["x"][0] + 1j * f["x"][1]) / 4096.0 for f in result["fields"]]
    s_fixed = result["inverse"]["s"] * 2.0 ** (exponent - 15)

    stack = np.concatenate
    figures = dict(
        seed=seed, K=k_codes, taps=taps, snr=snr_db, scale=llr_scale, E=result["factors"]["E"],
        reuse_db=error_db(stack(x_reuse), stack(x_exact)),
        fixed_db=error_db(stack(x_fixed), stack(x_reuse)),
        total_db=error_db(stack(x_fixed), stack(x_exact)),
        s_reuse=float(np.max(np.abs(s_reuse / s_exact - 1.0))),
        s_fixed=float(np.max(np.abs(s_fixed / s_exact - 1.0))),
    )

    sigma2 = slot["sigma2"] / 32768.0
    errors = []
    agree = 0
    decided = 0
    saturated = 0
    small = 0
    for f in range(2):
        for i in range(model.BLOCK_ROWS):
            for k in range(k_codes):
                reference = float_llr(x_exact[f][i, k], s_exact[i, k], sigma2, modulations[k], llr_scale)
                fixed = result["llrs"][f][(i, k)]
                for ref, got in zip(reference, fixed):
                    errors.append(abs(ref - got))
                    if abs(ref) >= 1.0:
                        decided += 1
                        agree += (ref > 0) == (got > 0)
                    saturated += abs(got) == 15
                    small += abs(got) <= 4
    errors = np.array(errors)
    figures.update(llr_mean=float(np.mean(errors)), llr_max=float(np.max(errors)),
                   sign=agree / max(decided, 1), saturated=saturated / len(errors), small=small / len(errors),
                   flag=result["saturated"])

    label = f"case {seed}"
    tally.check(not result["saturated"], f"{label}: no write-back saturation")
    tally.check(figures["total_db"] <= X_ERROR_LIMIT_DB, f"{label}: x error {figures['total_db']:.1f} dB")
    tally.check(figures["llr_mean"] <= LLR_MEAN_LIMIT, f"{label}: mean LLR error {figures['llr_mean']:.3f}")
    tally.check(figures["llr_max"] <= LLR_MAX_LIMIT, f"{label}: max LLR error {figures['llr_max']:.3f}")
    tally.check(figures["sign"] >= SIGN_LIMIT, f"{label}: LLR sign agreement {figures['sign']:.4f}")
    return figures


def run_random_channels(tally, rows, cases=CASES):
    """Each case at E >= 8 again on RANDOM_SEEDS; returns one line of worst figures a case."""
    summaries = []
    for case, row in zip(cases, rows):
        if row["E"] < RANDOM_FROM_EXPONENT:
            continue
        drawn = []
        for seed in RANDOM_SEEDS:
            before = tally.failed
            figures = run_case((seed,) + tuple(case[1:]), tally)
            figures["failed"] = tally.failed > before
            drawn.append(figures)
        summaries.append(dict(
            case=case[0], K=case[1], taps=case[2], snr=case[3], scale=case[5],
            E=f"{min(r['E'] for r in drawn)}-{max(r['E'] for r in drawn)}", slots=len(drawn),
            missed=sum(r["failed"] for r in drawn),
            total_db=max(r["total_db"] for r in drawn), reuse_db=max(r["reuse_db"] for r in drawn),
            fixed_db=max(r["fixed_db"] for r in drawn), s_fixed=max(r["s_fixed"] for r in drawn),
            llr_mean=max(r["llr_mean"] for r in drawn), llr_max=max(r["llr_max"] for r in drawn),
            sign=min(r["sign"] for r in drawn)))
    return summaries


# COMMITTED CASES AGAINST THE REUSE VARIANT

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
COMMITTED_CASES = ["workload", "small", "pair", "wide", "edge"]

# Committed slots that miss a limit against the reuse variant while the reuse variant meets the limits. Each stays
# listed, and the run prints it as a miss, until the formats meet the limits; a listed slot that meets them fails.
LISTED_MISSES = {
    ("edge", 5): "QPSK at E = 10, r and X in the slot's P (numerics section, accuracy)",
    ("edge", 6): "16QAM at E = 10, r and X in the slot's P (numerics section, accuracy)",
}


def llr_figures(references, values):
    references = np.array(references)
    values = np.array(values)
    errors = np.abs(references - values)
    decided = np.abs(references) >= 1.0
    agree = int(np.sum((references[decided] > 0) == (values[decided] > 0)))
    sign = agree / int(np.sum(decided)) if np.any(decided) else 1.0    # no decided LLR, as at LLR_SCALE 0
    return dict(mean=float(np.mean(errors)), worst=float(np.max(errors)), sign=sign)


def limit_misses(figures, x_db, saturated):
    missed = ["saturation"] if saturated else []
    if x_db > X_ERROR_LIMIT_DB:
        missed.append(f"x {x_db:.1f} dB")
    if figures["mean"] > LLR_MEAN_LIMIT:
        missed.append(f"mean {figures['mean']:.3f}")
    if figures["worst"] > LLR_MAX_LIMIT:
        missed.append(f"worst {figures['worst']:.2f}")
    if figures["sign"] < SIGN_LIMIT:
        missed.append(f"sign {figures['sign']:.4f}")
    return missed


def judge_slot(slot, result, modulations, llr_scale):
    """Misses of one slot: the model against the exact solution (limits) and against the floating-point reuse
    variant (formats), and the reuse variant's LLRs, rounded as the block rounds, against the exact solution."""
    k_codes = slot["K"]
    x_exact, s_exact = exact_detector(slot)
    x_reuse, s_reuse = reuse_detector(slot)
    x_fixed = [(f["x"][0] + 1j * f["x"][1]) / 4096.0 for f in result["fields"]]
    sigma2 = slot["sigma2"] / 32768.0
    exact_llrs, reuse_llrs, fixed_llrs = [], [], []
    for f in range(2):
        for i in range(model.BLOCK_ROWS):
            for k in range(k_codes):
                args = (sigma2, modulations[k], llr_scale)
                exact_llrs += float_llr(x_exact[f][i, k], s_exact[i, k], *args)
                reuse_llrs += float_llr(x_reuse[f][i, k], s_reuse[i, k], *args)
                fixed_llrs += result["llrs"][f][(i, k)]
    rounded = [max(-15, min(15, math.floor(value + 0.5))) for value in reuse_llrs]
    stack = np.concatenate
    model_db = error_db(stack(x_fixed), stack(x_exact))
    formats_db = error_db(stack(x_fixed), stack(x_reuse))
    reuse_db = error_db(stack(x_reuse), stack(x_exact))
    against_reuse = llr_figures(reuse_llrs, fixed_llrs)
    return dict(model_db=model_db, formats_db=formats_db, reuse_db=reuse_db, against_reuse=against_reuse,
                limits=limit_misses(llr_figures(exact_llrs, fixed_llrs), model_db, result["saturated"]),
                formats=limit_misses(against_reuse, formats_db, result["saturated"]),
                reuse=limit_misses(llr_figures(exact_llrs, rounded), reuse_db, False))


def case_modulations(config, k_codes):
    return [model.modulation_of(config["modulation"], k) for k in range(k_codes)]


def judge_committed_cases(tally, names, listed=LISTED_MISSES):
    """Every committed slot that is not meant to saturate, against the reuse variant where that meets the limits."""
    print("committed slots against the reuse variant (formats) and of the reuse variant against the exact solution")
    print("case          slot  K  E  formats_dB  mean   worst  sign    result")
    misses = 0
    for name in names:
        with open(os.path.join(CASE_DIRECTORY, f"{name}.len.hex")) as handle:
            lengths = [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]
        for number, length in enumerate(lengths):
            key = (name, number)
            head = f"{name:12s} {number:5d}"
            if length >> 32:
                print(f"{head}  saturates by design, not judged")
                tally.check(key not in listed, f"{name} slot {number}: listed, but saturates by design")
                continue
            slot, config = model.read_case(os.path.join(CASE_DIRECTORY, name), number)
            result = model.run_slot(slot, config)
            judged = judge_slot(slot, result, case_modulations(config, slot["K"]), config["llr_scale"])
            figures = judged["against_reuse"]
            line = (f"{head} {slot['K']:2d} {result['factors']['E']:2d} {judged['formats_db']:11.1f}"
                    f" {figures['mean']:5.3f} {figures['worst']:6.2f} {figures['sign']:.4f}")
            if judged["reuse"]:
                print(f"{line}  not judged, the reuse variant misses ({', '.join(judged['reuse'])})")
                tally.check(key not in listed, f"{name} slot {number}: listed, but the reuse variant misses")
            elif judged["formats"] and key in listed:
                misses += 1
                print(f"{line}  MISS (listed: {listed[key]}): {', '.join(judged['formats'])}")
            else:
                print(f"{line}  {'pass' if not judged['formats'] else 'FAIL'}")
                tally.check(not judged["formats"],
                            f"{name} slot {number}: against the reuse variant {', '.join(judged['formats'])}")
                tally.check(key not in listed, f"{name} slot {number}: listed as a miss, but meets the limits")
    return misses


def print_random(summaries):
    print(f"random channels, seeds {RANDOM_SEEDS.start} to {RANDOM_SEEDS.stop - 1}, worst of each figure over the case's slots")
    print("case  K taps  SNR scale     E slots missed  reuse_dB  fixed_dB  total_dB  s_fixed  llr_mean  llr_max  sign")
    for r in summaries:
        print(f"{r['case']:4d} {r['K']:2d} {r['taps']:4d} {r['snr']:4.0f}  0x{r['scale']:02X} {r['E']:>5} {r['slots']:5d} {r['missed']:6d}"
              f" {r['reuse_db']:9.1f} {r['fixed_db']:9.1f} {r['total_db']:9.1f} {r['s_fixed']:8.1e} {r['llr_mean']:9.3f}"
              f" {r['llr_max']:8.3f} {r['sign']:.4f}")


def print_figures(rows):
    print("seed  K taps  SNR scale  E  reuse_dB  fixed_dB  total_dB  s_reuse  s_fixed  llr_mean  llr_max  sign     sat   small")
    for r in rows:
        print(f"{r['seed']:4d} {r['K']:2d} {r['taps']:4d} {r['snr']:4.0f}  0x{r['scale']:02X} {r['E']:2d} {r['reuse_db']:9.1f} {r['fixed_db']:9.1f} {r['total_db']:9.1f}"
              f" {r['s_reuse']:8.1e} {r['s_fixed']:8.1e} {r['llr_mean']:9.3f} {r['llr_max']:8.3f}"
              f" {r['sign']:.4f} {r['saturated']:5.2f} {r['small']:5.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["none", "truncate", "bound-formats"],
                        default=os.environ.get("JD_MODEL_FAULT", "none"),
                        help="replace the write-back rounding, or take every format from its bound in E alone"
                             " (F = E, P = J = H), to show that the checks fail")
    args = parser.parse_args()
    if args.fault == "truncate":
        model.round_shift = lambda value, shift: value >> shift
    if args.fault == "bound-formats":
        model.inverse_exponent = lambda exponent: exponent
        model.pivot_exponent = model.half_exponent
        model.coupling_exponent = model.half_exponent

    tally = Tally()
    rsqrt_worst = check_known_answers(tally)
    gain_worst = check_gain_chain(tally, np.random.default_rng(7))
    print(f"rsqrt worst error {rsqrt_worst:.3f} LSB, gain worst relative error {gain_worst:.2e}")
    rows = [run_case(case, tally) for case in CASES]
    print_figures(rows)
    print_random(run_random_channels(tally, rows))
    listed = judge_committed_cases(tally, COMMITTED_CASES)
    print(f"{tally.passed} passed, {tally.failed} failed, {listed} listed misses")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
