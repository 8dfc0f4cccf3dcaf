Run n02: row formats of the pivot reciprocals and X (model only)
================================================================

At E = 10 the pivot reciprocals r, X = C^-1 and the inner sums of X have f = P - 15 with P = 4,
set by the slot. In the 16-code slots at 24 to 28 dB that miss the limits against the
floating-point reuse variant, the smallest pivot of every factor row is far above sigma^2, so r
and X use less than half of their range. We looked at how the rounding of r reaches x. C is
scaled by the rounded r_j, and X takes the same r_j as its diagonal and as the factor of its
column chain, so the computed factor is exact for D less a diagonal term d_j - 1/r_j^2, about
2 d_j (r_j sqrt(d_j) - 1). The rounding of r therefore changes the noise term of each code. With
P = 4 half an LSB of r is 2^-12, which for a pivot of 0.4 gives about 1.2e-4, a tenth of sigma^2
at E = 10. The same reasoning says that r must be fine in C as well as in X. A script outside
the tree tried both halves on the 16-code slots from 24 dB on: X and its inner sums in P_i with
r and C kept in P left 10 misses against the reuse variant of the 35, and r recomputed in P_i
for F3 alone, with C scaled by the slot's r, left 15.

Commits 7b11a4c and 27bea2a add two formats to ``model/jd_model.py``, both off by default, so
every committed case, the model test and the RTL stay as they were. With
``ROW_RECIPROCAL_FORMATS`` each factor row is factored in P as now, and its smallest pivot gives
P_i = min(P, (16 - floor(log2(d_min - 16))) >> 1). Where P_i < P, the row is factored again with
r in P_i (``jd_rsqrt`` scale P_i, column scaling 15 - P_i), and X and its inner sums follow in
P_i (F3 scaling 15 - P_i, inner sums 15), and F4 shifts by 15 + F_i - 2P_i. The second pass gives
pivots a few LSB away from the first, and in 64QAM draw 7010 case 437 the first pass of row 1 gave P_i = 2 (smallest
pivot at least 2,048) and the second a pivot of 2,047, whose reciprocal reached the clamp. The
16 LSB of margin avoid that in every draw, and a
reciprocal at the clamp in the second pass sets the saturation flag. ``INVERSE_GUARD_BITS`` keeps
g more fraction bits in Dinv (F4 15 + F_i - g - 2P_i, F5 17 + J - F_i + g, S2 15 - F_i + g, R2
offset F - F_i + g) in words of 16 + g bits. Commit 472f22d gives ``model/format_draws.py`` the
switches ``--row-reciprocals`` and ``--inverse-guard``, filters by modulation, K and SNR, and the
run time.

What the RTL would need
-----------------------

The RTL is not changed. The sequencer would hold a 2-bit P_i per factor row beside F_i, taken
from the same smallest-pivot register and leading-one search, and known in the cycle after the
write-back of the row's last pivot. The shifts that change are the request scale of ``jd_rsqrt``,
the F2 column scaling and the F3 scaling (both 15 - P_i), and F4 (15 + F_i - 2P_i). The inner
sums, F5, S2, S3 and the recursion keep their shifts.

Shifts alone do not do it, though. By the time P_i is known, r_0 to r_(K-2) have scaled their
columns of C and have been written to ``u_piv``, the diagonal of X and the copy of X. No quantity
known before the row's first pivot bounds the row's smallest pivot from below better than
sigma^2, which gives the slot's P. Pivots only fall from one factor row to the next (D_i <=
D_(i-1)), so the previous row gives an upper bound. The model's second pass would be a second F1
and F2 for every row in the RTL, since C overwrites D in the shared scratch triangle and the
banks have no 40 free words for a copy. By the phase counts of the schedule section that is about
4,200 cycles a slot at K = 16 (D0, F1 and F2 once more, 136 + 2,109 + 1,952), which would take a
K = 16 slot from 62,560 to about 66,760 cycles. That is inside the margin line
of 74,650 but not cycle for cycle, so it is outside what the mend allows.

Checks
------

On the machine of the usual kind (15 cores), with layouts running beside it. Every draw ran
with ``JD_MODEL_JOBS=1`` in the 64QAM revision's copy (``make qam64-src`` of the commit, whose
QPSK and 16QAM slots run with the enable clear and so give the base's results). The subset is
every slot of the draws with K = 16 at 24 dB or more (``--codes 16 --snr-from 24``), 479 a
modulation, all at E = 10. It holds every miss against the reuse variant of the full draws.

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``python3 model/test_model.py`` (formats off, one thread)
     - 27bea2a
     - 546 passed, 0 failed, 11 s
   * - committed cases of both revisions reproduced word for word by the model with the formats off
     - 27bea2a
     - workload, small, pair, wide, edge and qam64, 24 slots, all equal
   * - ``make qam64-src`` (model and RTL patches apply)
     - 27bea2a
     - applies
   * - ``model/format_draws.py``, full draws, formats off
     - 27bea2a
     - 5,933 passed, 67 failed, 750 s
   * - ``model/format_draws.py --row-reciprocals``, full draws
     - 27bea2a
     - 5,975 passed, 25 failed, 882 s
   * - ``--row-reciprocals``, subset
     - 27bea2a
     - 1,418 passed, 19 failed, 229 s
   * - ``--row-reciprocals --inverse-guard 2``, subset
     - 27bea2a
     - 1,426 passed, 11 failed, 264 s
   * - ``--row-reciprocals --inverse-guard 4``, subset
     - 27bea2a
     - 1,430 passed, 7 failed, 259 s

Misses against the floating-point reuse variant (a saturated slot counts), full draws of 2,000
slots a modulation:

.. list-table::
   :header-rows: 1

   * - modulation
     - against the reuse variant, off / rows
     - against the exact solution, off / rows
     - of these through neither alone, off / rows
     - saturated
     - worst LLR error against the reuse variant, off / rows
     - worst error of x against the reuse variant (dB), off / rows
   * - QPSK
     - 5 / 1
     - 46 / 40
     - 6 / 4
     - 0 / 0
     - 3.44 / 2.53
     - -26.0 / -30.5
   * - 16QAM
     - 17 / 3
     - 154 / 137
     - 17 / 12
     - 0 / 0
     - 4.18 / 3.20
     - -25.2 / -28.3
   * - 64QAM
     - 13 / 0
     - 146 / 129
     - 9 / 5
     - 0 / 0
     - 3.32 / 2.31
     - -26.2 / -30.2

The worst error of x against the exact solution stays at -22.5 to -23.3 dB in both, since the
reuse of row 3 sets it. The draws fail on a miss against the reuse variant and on a miss through
neither alone, 35 + 32 = 67 with the formats off and 4 + 21 = 25 with the row formats.

The subset, where the formats leave misses:

.. list-table::
   :header-rows: 1

   * - formats
     - Dinv words
     - against the reuse variant
     - worst LLR error against the reuse variant
     - worst error of x against the reuse variant (dB)
     - saturated
   * - off (full draws above)
     - 16 bits
     - 35
     - 4.18
     - -25.2
     - 0
   * - row formats
     - 16 bits
     - 4
     - 3.20
     - -28.3
     - 0
   * - row formats, 2 guard bits
     - 18 bits
     - 1 (16QAM 7008 case 402, 2.68)
     - 2.68
     - -31.7
     - 0
   * - row formats, 4 guard bits
     - 20 bits
     - 1 (QPSK 7003 case 483, 2.55)
     - 2.55
     - -31.6
     - 0

Lines of the draws with the row formats (``--row-reciprocals``, subset):

.. code-block:: text

   FAIL QPSK draw 7008 case 455 (K = 16, 12 taps, 24 dB, 0x10, E = 10): against the reuse variant worst 2.53 (-35.5 dB; reuse variant [met])
   FAIL 16QAM draw 7003 case 483 (K = 16, 10 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 3.11 (-28.4 dB; reuse variant [worst 3.85])
   FAIL 16QAM draw 7008 case 392 (K = 16, 12 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 3.20 (-34.1 dB; reuse variant [worst 4.44])
   FAIL 16QAM draw 7008 case 402 (K = 16, 7 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 2.71, sign 0.9975 (-28.3 dB; reuse variant [met])
   modulation   E  slots  saturated  missed  formats  reuse  both  neither  worst_x_dB  worst_vs_reuse  worst_x_vs_reuse_dB
   QPSK        10    479          0      29        1     26     0        2       -22.6            2.53                -30.5
   16QAM       10    479          0     117        1    105     2        9       -23.2            3.20                -28.3
   64QAM       10    479          0     112        0    108     0        4       -23.3            2.31                -30.2

What still misses
-----------------

With the row formats, four slots still miss against the reuse variant, all at E = 10 with 16
codes and LLR_SCALE 0x10: QPSK 7008 case 455, 16QAM 7003 case 483, 7008 case 392 and 7008 case
402. The committed 64QAM slot of the same channel (draw 7008 case 402) now meets the limits. In
these rows Dinv keeps F_i = 7 or 8 and uses 15 to 37% of its range (the script outside the tree), so its LSB (2^-8 or 2^-7) is
coarse against entries near 2.5, and S2 multiplies that rounding into v. Dinv with more fraction
bits helps most, but it needs wider words. In 16QAM draw 7010 case 352 Dinv already uses 57% of
its range, so one more bit in 16 bits saturates it, and no rule from the smallest pivot gives the
bit back (a row's largest entry of Dinv reaches 2.8 / d_min there). Even with 2 or 4 guard
bits, one slot of the subset misses by 0.05 to 0.2 in the worst LLR error, and a different slot
each time. The worst LLR error against the reuse variant is the largest of 1,400 to 2,800 values,
so it moves by a few tenths with any change of rounding.

So the mend is not found. The row formats remove 33 of the 35 misses in 16-bit words, two other
slots now miss, and no slot saturates, but they need a second factorization pass that the fixed schedule does not have, and
the remaining misses need Dinv wider than 16 bits and still leave one slot. The misses through
neither alone (21 with the row formats) are not touched by either.

Not run: any change of the RTL, the benches of either revision, and a regression comparison,
since the RTL is unchanged. The cause of the remaining misses rests on the script outside the
tree named above and on the guard-bit runs, not on a run with each class of values rounded alone.
The draws use the case number as the channel seed, so a slot repeats where two draws give one
case number the same K, taps, SNR and LLR_SCALE (case 487 at 13 taps, 26 dB and 0x10 is in draws
7001, 7004 and 7008), and the 35 misses of the formats off are 31 different slots.
