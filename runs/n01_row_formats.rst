Run n01: row formats of Dinv in both revisions
==============================================

The formats of 64QAM slots at E = 10 of commit 833d415 (F = 7, P = 3, J = 0) saturated ordinary
16-code slots with short channels, and QPSK and 16QAM slots of the same kind still missed the LLR
limits through the formats in both revisions (design review, row M13). Model runs on the
floating-point detector with one class of values rounded at a time showed that the error of those
slots comes from Dinv and G. S, T and the vectors had no effect. Dinv needs its range only in
ill-conditioned factor rows, and G used less than a sixteenth of its range.

Commits 38cd45c and 8a7a561 give Dinv of each factor row the exponent F_i = min(F, 17 -
floor(log2 d_min)) from the row's smallest pivot and G three more fraction bits from E = 9 on, in
both revisions. S, T, s and the pivot reciprocals keep their formats. The 64QAM revision's
patches no longer touch ``jd_sequencer`` or ``jd_top``. RTL: the sequencer tracks the smallest
pivot of each row and selects the shifts of F4, F5, S2 and R2's initial value by row; the MAC
array adds R2's rounding constant to the real part of the initial value ahead of its shift where
Dinv is finer than S. The
lanes are unchanged.

Checks
------

On the machine of the usual kind (15 cores, 47 GiB), no layout running.

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``make bench``
     - 38a8ce1
     - ``bench`` 15 of 15, ``bench_slot_cycles`` 62,560
   * - ``make qam64-bench``
     - 38a8ce1
     - ``bench`` 16 of 16, ``bench_slot_cycles`` 62,560
   * - ``python3 model/test_model.py``
     - 38cd45c
     - 546 passed, 0 failed; 96 random channels at E >= 8: none missed, worst error of x
       -31.1 dB, worst LLR error 1.82
   * - ``make qam64-model-test``
     - 92f9636
     - 1,203 passed, 2 failed (random slots 301 and 305, worst LLR errors 3.47 and 3.16)
   * - ``make format-draws`` (``JD_MODEL_JOBS=14``)
     - 8a7a561
     - 3,955 passed, 45 failed; with ``--fault slot-formats`` 3,828 passed, 172 failed
   * - ``model/format_draws.py`` in the revision's copy (``JD_MODEL_JOBS=10``)
     - 8a7a561
     - 5,933 passed, 67 failed
   * - ``make regression-compare`` (enable clear against the base)
     - 38a8ce1
     - PASS, 11 of 11 runs, 71,418 words compared

Misses against the floating-point reuse variant, 2,000 slots a modulation:

.. list-table::
   :header-rows: 1

   * - modulation
     - formats of 5ec0761 (``--fault slot-formats``)
     - row formats
   * - QPSK
     - 28
     - 5
   * - 16QAM
     - 102
     - 17
   * - 64QAM
     - not run
     - 13

No slot of the draws saturates in the row formats. The remaining misses through the formats are
all at E = 10. Some excerpts of the base's draws (``make format-draws``):

.. code-block:: text

   modulation   E  slots  saturated  missed  formats  reuse  both  neither  worst_x_dB  worst_vs_reuse
   QPSK        10    979          0      33        5     24     0        4       -22.5            3.44
   16QAM       10    980          0    139       16    107     1       15       -23.2            4.18
   3955 passed, 45 failed

Not run: a layout of either revision on this RTL, its sign-off, the comparison of the two final
netlists, the mutants and coverage of the new RTL outside CI. The draws of 64QAM with the old
formats were not run on the new draws. The bounds behind the row formats (the largest diagonal of
Dinv(i) at most 3.68 times the inverse of the row's smallest pivot, |G| at most 0.95, on 10,820
factor rows at E = 10) come from a script on the floating-point detector that is not in the tree.
