"""Random slots of the 64QAM note's kind in every modulation, judged against the reuse variant and the exact solution.

Each draw of 200 slots takes K, taps, SNR and LLR_SCALE from random_cases. Every slot runs once a modulation: every
code QPSK, every code 16QAM, and where the model has 64QAM every code 64QAM with the enable set. A slot misses through
the formats when the model misses a limit against the floating-point reuse variant, through the reuse of row 3 when
the reuse variant misses one against the exact solution, and a saturated slot misses both. The run fails on a miss
through the formats and on a miss of the exact solution's limits where neither the formats nor the reuse miss alone.
"""
import argparse
import multiprocessing
import os
import sys
import time

# One BLAS thread a process, set before NumPy is loaded.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import jd_channel as channel
import jd_model as model
import test_model as test

# Generator seeds of the draws. None of them served to choose the formats.
DRAW_SEEDS = tuple(range(7001, 7011))
DRAW_SLOTS = 200

MODULATIONS = [("QPSK", 0x00000000, 0), ("16QAM", 0x55555555, 0)]
if hasattr(model, "MODULATION_QAM64"):
    MODULATIONS.append(("64QAM", 0xAAAAAAAA, 1))


def random_cases(count, seed):
    """K, taps, SNR and LLR_SCALE of random slots from 18 to 28 dB, where E is 8 to 10."""
    rng = np.random.default_rng(seed)
    cases = []
    for n in range(count):
        k_codes = int(rng.choice([8, 12, 16, 16]))
        taps = int(rng.integers(4, 17))
        snr_db = float(rng.choice([18, 20, 22, 24, 26, 28]))
        rng.integers(0, 1 << 32)
        cases.append((300 + n, k_codes, taps, snr_db, int(rng.choice([0x04, 0x08, 0x10]))))
    return cases


def judge(entry):
    draw, case, (name, field, enable) = entry
    seed, k_codes, taps, snr_db, llr_scale = case
    config = dict(modulation=field, llr_scale=llr_scale)
    if enable:
        config["qam64"] = 1
        modulations = [model.modulation_of(field, k, 1) for k in range(k_codes)]
    else:
        modulations = [model.modulation_of(field, k) for k in range(k_codes)]
    slot, _ = channel.make_slot(np.random.default_rng(seed), k_codes, taps, snr_db, modulations)
    slot = model.slot_from_words(model.slot_words(slot, seed & 255))
    result = model.run_slot(slot, config)
    judged = test.judge_slot(slot, result, modulations, llr_scale)
    return dict(modulation=name, draw=draw, seed=seed, K=k_codes, taps=taps, snr=snr_db, scale=llr_scale,
                E=result["factors"]["E"], model_db=judged["model_db"], formats_db=judged["formats_db"],
                worst=judged["against_reuse"]["worst"], limits=judged["limits"], formats=judged["formats"],
                reuse=judged["reuse"], saturated=bool(result["saturated"]))


def cause(r):
    if r["formats"] and r["reuse"]:
        return "both"
    if r["formats"]:
        return "formats"
    if r["reuse"]:
        return "reuse"
    return "neither"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["none", "slot-formats"], default="none",
                        help="slot-formats: Dinv of every factor row in the slot's F and G in J = H - 3 from E = 9"
                             " on, the formats before the row formats, to show that the draws fail")
    parser.add_argument("--seeds", type=int, nargs="*", default=list(DRAW_SEEDS))
    reciprocals = parser.add_mutually_exclusive_group()
    reciprocals.add_argument("--row-reciprocals", action="store_true",
                             help="pivot reciprocals, X and its inner sums of each factor row in the row's own P_i")
    reciprocals.add_argument("--column-reciprocals", action="store_true",
                             help="each pivot reciprocal and its column of C in the pivot's own e_j, X and its inner"
                                  " sums in the row's P_i, in one pass")
    parser.add_argument("--inverse-guard", type=int, default=0, metavar="BITS",
                        help="Dinv with BITS more fraction bits, in words of 16 + BITS bits")
    parser.add_argument("--modulations", nargs="*", default=[name for name, _, _ in MODULATIONS])
    parser.add_argument("--codes", type=int, nargs="*", default=[8, 12, 16], help="only slots with these K")
    parser.add_argument("--snr-from", type=float, default=0.0, metavar="DB", help="only slots at DB or more")
    args = parser.parse_args()
    model.ROW_RECIPROCAL_FORMATS = args.row_reciprocals
    model.COLUMN_RECIPROCAL_FORMATS = args.column_reciprocals
    model.INVERSE_GUARD_BITS = args.inverse_guard
    if args.fault == "slot-formats":
        model.row_exponent = lambda inverse, pivots: inverse
        row_coupling = model.coupling_exponent
        model.coupling_exponent = lambda exponent: row_coupling(exponent) + (3 if exponent >= model.NARROW_FROM else 0)

    modulations = [entry for entry in MODULATIONS if entry[0] in args.modulations]
    entries = [(seed, case, modulation) for modulation in modulations for seed in args.seeds
               for case in random_cases(DRAW_SLOTS, seed) if case[1] in args.codes and case[3] >= args.snr_from]
    start = time.time()
    jobs = int(os.environ.get("JD_MODEL_JOBS", "4"))
    with multiprocessing.Pool(jobs) as pool:
        slots = pool.map(judge, entries, chunksize=2)

    failed = 0
    for r in slots:
        label = (f"{r['modulation']} draw {r['draw']} case {r['seed']} (K = {r['K']}, {r['taps']} taps,"
                 f" {r['snr']:.0f} dB, 0x{r['scale']:02X}, E = {r['E']})")
        if r["formats"]:
            failed += 1
            print(f"FAIL {label}: against the reuse variant {', '.join(r['formats'])}"
                  f" ({r['formats_db']:.1f} dB; reuse variant [{', '.join(r['reuse']) or 'met'}])")
        elif r["limits"] and not r["reuse"]:
            failed += 1
            print(f"FAIL {label}: against the exact solution {', '.join(r['limits'])}, where the reuse variant and"
                  " the formats alone meet the limits")

    seeds = ", ".join(str(seed) for seed in args.seeds)
    codes = ", ".join(str(k) for k in args.codes)
    print(f"format draws: {DRAW_SLOTS} slots from each generator seed {seeds}, fault {args.fault}")
    columns = ", column reciprocal formats on" if args.column_reciprocals else ""
    print(f"K of {codes} from {args.snr_from:.0f} dB, row reciprocal formats {'on' if args.row_reciprocals else 'off'}"
          f"{columns}, Dinv guard bits {args.inverse_guard}, {len(slots)} slots in {time.time() - start:.0f} s with"
          f" {jobs} jobs")
    print("modulation   E  slots  saturated  missed  formats  reuse  both  neither  worst_x_dB  worst_vs_reuse"
          "  worst_x_vs_reuse_dB")
    for name, _, _ in modulations:
        for exponent in sorted({r["E"] for r in slots}):
            rows = [r for r in slots if r["modulation"] == name and r["E"] == exponent]
            if not rows:
                continue
            missed = [r for r in rows if r["limits"] or r["formats"]]
            counts = {key: sum(cause(r) == key for r in missed) for key in ("formats", "reuse", "both", "neither")}
            print(f"{name:10s} {exponent:3d} {len(rows):6d} {sum(r['saturated'] for r in rows):10d} {len(missed):7d}"
                  f" {counts['formats']:8d} {counts['reuse']:6d} {counts['both']:5d} {counts['neither']:8d}"
                  f" {max(r['model_db'] for r in rows):11.1f} {max(r['worst'] for r in rows):15.2f}"
                  f" {max(r['formats_db'] for r in rows):20.1f}")
    print(f"{len(slots) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
