Run n03: column formats of the pivot reciprocals in one pass (model only)
========================================================================

The row formats of run n02 leave 4 of the 35 format misses of the draws, but they factor each
row a second time once its smallest pivot is known. We tried a scheme that needs only one pass.
Each pivot reciprocal r_j is made by ``jd_rsqrt`` at its own exponent
e_j = min(P, (16 - floor(log2(max(d_j - 16, 1)))) >> 1) as pivot j is written back, and column j
of C is scaled by 15 - e_j. After the row's last pivot, P_i is the largest e_j, which is the P_i
of the row formats. X's diagonal and the reciprocals of F3 are r_j rounded from e_j to P_i, and
X, its inner sums and F4 then follow in P_i as in the row formats (F3 15 - P_i, F4
15 + F_i - 2P_i). A reciprocal at the clamp sets the saturation flag.

``COLUMN_RECIPROCAL_FORMATS`` in ``model/jd_model.py`` and ``--column-reciprocals`` in
``model/format_draws.py`` select it. It is off by default and cannot be combined with the row
formats. With it off, the model takes exactly its earlier path.

Result
------

The column formats leave 17 misses against the floating-point reuse variant, against 4 with the
row formats, so the one-pass scheme does not reach the two-pass figures. With 2 guard bits in
Dinv it leaves 2, against 1 for the row formats with 2 guard bits in run n02. No slot saturates
in any run.

Subset of the draws (every slot with K = 16 at 24 dB or more, 479 a modulation, all at E = 10):

.. list-table::
   :header-rows: 1

   * - formats
     - Dinv words
     - against the reuse variant, QPSK / 16QAM / 64QAM
     - worst LLR error against the reuse variant
     - worst error of x against the reuse variant (dB)
     - through neither alone
     - saturated
   * - off
     - 16 bits
     - 5 / 17 / 13 (35)
     - 3.44 / 4.18 / 3.32
     - -26.0 / -25.2 / -26.2
     - 25
     - 0
   * - row formats (two passes)
     - 16 bits
     - 1 / 3 / 0 (4)
     - 2.53 / 3.20 / 2.31
     - -30.5 / -28.3 / -30.2
     - 15
     - 0
   * - column formats (one pass)
     - 16 bits
     - 3 / 10 / 4 (17)
     - 3.18 / 3.46 / 3.40
     - -25.1 / -27.1 / -25.9
     - 16
     - 0
   * - column formats, 2 guard bits
     - 18 bits
     - 1 / 1 / 0 (2)
     - 2.53 / 2.59 / 2.33
     - -31.6 / -31.0 / -32.4
     - 10
     - 0

The first two rows repeat the figures of run n02 exactly. Lines of the draws with the column
formats (``--column-reciprocals``):

.. code-block:: text

   FAIL QPSK draw 7003 case 483 (K = 16, 10 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 2.90 (-28.1 dB; reuse variant [met])
   FAIL QPSK draw 7008 case 402 (K = 16, 7 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 3.18 (-25.1 dB; reuse variant [met])
   FAIL QPSK draw 7009 case 487 (K = 16, 9 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 3.04 (-33.2 dB; reuse variant [met])
   FAIL 16QAM draw 7003 case 483 (K = 16, 10 taps, 26 dB, 0x10, E = 10): against the reuse variant mean 0.459, worst 3.46, sign 0.9975 (-27.1 dB; reuse variant [worst 3.85])
   FAIL 64QAM draw 7008 case 402 (K = 16, 7 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 3.40, sign 0.9965 (-25.9 dB; reuse variant [met])
   modulation   E  slots  saturated  missed  formats  reuse  both  neither  worst_x_dB  worst_vs_reuse  worst_x_vs_reuse_dB
   QPSK        10    479          0      31        3     26     0        2       -22.6            3.18                -25.1
   16QAM       10    479          0     125        8    106     2        9       -23.1            3.46                -27.1
   64QAM       10    479          0     113        3    104     1        5       -23.3            3.40                -25.9
   1404 passed, 33 failed

The other 16QAM misses are draw 7001 case 487, 7003 case 392, 7004 case 487, 7007 case 494,
7008 cases 402, 487 and 494, 7009 case 487 and 7010 case 352, and the other 64QAM misses 7003
case 483 and 7007 and 7008 case 494, all at 26 or 28 dB with LLR_SCALE 0x10. With 2 guard bits:

.. code-block:: text

   FAIL QPSK draw 7008 case 402 (K = 16, 7 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 2.53 (-31.6 dB; reuse variant [met])
   FAIL 16QAM draw 7003 case 483 (K = 16, 10 taps, 26 dB, 0x10, E = 10): against the reuse variant worst 2.59 (-33.5 dB; reuse variant [worst 3.85])
   QPSK        10    479          0      27        1     25     0        1       -22.5            2.53                -31.6
   16QAM       10    479          0     115        0    108     1        6       -23.2            2.59                -31.0
   64QAM       10    479          0     108        0    105     0        3       -23.3            2.33                -32.4
   1425 passed, 12 failed

Cause
-----

X takes r_j rounded to P_i, but column j of C was scaled by the finer r_j. The factor that X
inverts therefore has the diagonal 1/r_j' of the coarse reciprocal under a column scaled for
1/r_j, and C Cᴴ misses D in that column by the relative difference of r_j and r_j', up to half
an LSB of P_i. Run n02 found that r must be equally fine in C and in X, and its trial outside the
tree with F3 alone in P_i left 15 misses. The column formats land close to that (17). In QPSK
draw 7008 case 402 the error of x against the reuse variant is -25.1 dB, 1.2 dB worse than with
the formats off, though the worst LLR error falls from 3.44 to 3.18. This reading rests on those two runs and was not checked with each rounding alone.

The same rounding in the other order (column j of C scaled by r_j', known only after the row's
last pivot) is the second pass again. X in per-column exponents would need the inner sums of F3
to align products of different exponents, which the exact accumulation does not do.

What the RTL would need
-----------------------

The RTL is not changed, and the result does not call for it. The sequencer would take e_j from a
leading-one search on d_j - 16 in the cycle of the pivot's write-back, or ``jd_rsqrt`` could form
it in stage 1 beside its own normalization and hand it on with the result through a new output.
The F2 column write-back then shifts by 15 - e_j per column instead of the slot's 15 - P
(``shift_15p``), and e_j (1 to 4 at E = 10) is kept beside r_j for the four factor rows. At F3, each r_j
read from ``u_piv`` for X's diagonal and for the products of F3 is rounded by P_i - e_j (0 to 3
bits, an adder and a shifter) after the register at the macro's pins and before the MAC operand
register. P_i comes from the same smallest-pivot register as F_i, and F3 and F4 take 15 - P_i and
15 + F_i - 2P_i as in the row formats. No row is factored twice, so the schedule would stay cycle
for cycle (62,560 cycles a K = 16 slot at LANES = 4) if e_j fits the pivot's write-back or the
stage 1 of ``jd_rsqrt`` and the rounding fits the ``u_piv`` read path. Neither timing was checked.

Checks
------

On the machine of the usual kind (15 cores) with other work beside it. The draws ran in the
64QAM revision's copy (``make qam64-src``), whose QPSK and 16QAM slots run with the enable clear
and so give the base's results. The four subset runs ran side by side with ``JD_MODEL_JOBS=1``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``python3 model/test_model.py`` (formats off)
     - 546 passed, 0 failed, 17 s
   * - ``make qam64-src`` (model and RTL patches apply)
     - applies, and the copy's ``model/`` has the switch
   * - ``python3 model/gen_cases.py`` (formats off), ``git diff --stat tests/cases``
     - no change in the five base cases
   * - ``model/gen_cases.py`` and ``eco/gen_qam64_cases.py`` in the 64QAM copy
     - all eight cases (43 slots) unchanged, file for file
   * - subset, formats off
     - 1,377 passed, 60 failed, 390 s
   * - subset, ``--row-reciprocals``
     - 1,418 passed, 19 failed, 403 s
   * - subset, ``--column-reciprocals``
     - 1,404 passed, 33 failed, 394 s
   * - subset, ``--column-reciprocals --inverse-guard 2``
     - 1,425 passed, 12 failed, 392 s

Not run: the full draws with the column formats, since the subset, which holds every miss of the
full draws with the formats off, already falls short of the row formats; the column formats
with guard bits on the full draws; any change of the RTL, the benches and a regression
comparison.
