"""Formats of 64QAM slots at E = 10, tried on the model test's format draws.

Run in the revision's copy (make qam64-format-sweep, SWEEP_SEEDS for other draws of 200 slots each). For each set of offsets (dF, dP, dJ) against the formats of the
numerics section, every 64QAM slot at E = 10 takes F = E - 2 - dF, P = H - 1 - dP and J = H - 3 - dJ, and each slot of
the draws is judged as the model test judges it (judge_format_slot). The first set gives the numerics section's
formats, the set (1, 1, 2) those of the revision (64QAM note, Q10). It prints one line a set: slots that saturate,
that miss against the reuse variant (the formats) and against the exact solution, and the worst error of x against
the reuse variant. It then prints the largest values of the slots at E = 9 and 10 in the numerics section's formats,
which set how far each format can go. The clamp of a pivot reciprocal counts as a saturation in 64QAM slots at E = 10
in every set, as in the revision.
"""
import multiprocessing
import os
import sys

# One BLAS thread a process, set before NumPy is loaded.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy as np

import jd_model as model
import test_model as test

OFFSETS = [(0, 0, 0), (1, 0, 0), (0, 0, 2), (1, 0, 2), (1, 1, 0), (1, 1, 1), (1, 1, 2), (1, 1, 3), (1, 2, 2),
           (2, 1, 2)]
FORMATS = (model.inverse_exponent, model.pivot_exponent, model.coupling_exponent)


def use_offsets(offsets):
    """Formats of the numerics section, less the offsets in 64QAM slots at E = 10."""
    def shifted(function, offset):
        return lambda exponent, qam64=0: function(exponent) - (offset if model.fine_formats(exponent, qam64) else 0)
    model.inverse_exponent, model.pivot_exponent, model.coupling_exponent = (
        shifted(function, offset) for function, offset in zip(FORMATS, offsets))


def judge(entry):
    offsets, drawn = entry
    use_offsets(offsets)
    return test.judge_format_slot(drawn)


def largest(drawn):
    """Largest |Dinv|, |S| and |T|, |X|, |G| and the smallest pivot of one slot in the numerics section's formats."""
    use_offsets((0, 0, 0))
    _, case = drawn
    slot, _, config = test.case_slot(case, 1)
    result = model.run_slot(slot, config)
    factors = result["factors"]
    rows = factors["rows"]

    def peak(blocks, fraction):
        return max(float(np.max(np.abs(part))) for block in blocks for part in block) * 2.0 ** fraction

    inverse = result["inverse"]
    return dict(E=factors["E"], Dinv=peak([row["Dinv"] for row in rows], factors["F"] - 15),
                ST=peak(inverse["S"] + [t for t in inverse["T"] if t is not None], factors["F"] - 15),
                X=peak([row["X"] for row in rows], factors["P"] - 15),
                G=peak([row["G"] for row in rows], factors["J"] - 13),
                pivot=min(int(np.min(row["d"])) for row in rows))


def main():
    # Generator seeds on the command line replace the model test's draws, 200 slots each.
    chosen = [(200, int(seed)) for seed in sys.argv[1:]] or list(test.FORMAT_DRAWS)
    drawn = [(seed, case) for count, seed in chosen for case in test.random_qam64_cases(count, seed)]
    draws = ", ".join(f"random_qam64_cases({count}, {seed})" for count, seed in chosen)
    print(f"format sweep on {len(drawn)} slots ({draws}), offsets against the numerics section's formats in 64QAM"
          " slots at E = 10")
    print("  dF dP dJ   F  P  J  saturated  miss_reuse  miss_exact  worst_formats_dB_at_E10")
    with multiprocessing.Pool(test.FORMAT_JOBS) as pool:
        for offsets in OFFSETS:
            slots = pool.map(judge, [(offsets, entry) for entry in drawn], chunksize=4)
            use_offsets(offsets)
            formats = (model.inverse_exponent(10, 1), model.pivot_exponent(10, 1), model.coupling_exponent(10, 1))
            saturated = sum("saturation" in r["limits"] for r in slots)
            worst = max(r["formats_db"] for r in slots if r["E"] == 10)
            print(f"  {offsets[0]:2d} {offsets[1]:2d} {offsets[2]:2d}  {formats[0]:2d} {formats[1]:2d} {formats[2]:2d}"
                  f" {saturated:10d} {sum(bool(r['formats']) for r in slots):11d}"
                  f" {sum(bool(r['limits']) for r in slots):11d} {worst:24.1f}")
        peaks = pool.map(largest, drawn, chunksize=4)
    for exponent in (9, 10):
        chosen = [p for p in peaks if p["E"] == exponent]
        print(f"largest values of the {len(chosen)} slots at E = {exponent} in the numerics section's formats:"
              f" |Dinv| {max(p['Dinv'] for p in chosen):.1f}, |S| and |T| {max(p['ST'] for p in chosen):.1f},"
              f" |X| {max(p['X'] for p in chosen):.2f}, |G| {max(p['G'] for p in chosen):.3f},"
              f" smallest pivot {min(p['pivot'] for p in chosen)} (f = -15)")
    print("ranges of the revision's formats at E = 10: Dinv, S and T 128, X 8, G 4; pivot reciprocal clamp at a"
          " pivot of 512")


if __name__ == "__main__":
    main()
