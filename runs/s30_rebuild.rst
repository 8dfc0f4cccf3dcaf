Runs s30 and q15: the present RTL again, with the new case slots in sign-off
===========================================================================

Commit 7da4727 added four committed slots that miss the accuracy limits against the reuse
variant (``edge`` slots 5 and 6, the revision's ``qam64`` slots 7 and 8), so the bench of both
revisions runs slots that the sign-off runs of s29 and q14 did not see. The RTL, the constraints
and the flow are those of d27ff6c. We built both layouts again on another machine of the usual
kind (15 cores, 47 GiB), from a clone of 31ff67a with an empty build folder at seven threads,
and ran both sign-off runs and the own checks on 373daa3, whose RTL and flow are the same. The
model studies and documents of 51c55e1 and 373daa3 changed no stage's inputs, so no stage ran
again.

Layout
------

::

    make pdn VARIANT=base THREADS=7
    make final VARIANT=base BASE_READY=1 THREADS=7 &
    make final VARIANT=qam64 BASE_READY=1 THREADS=7

Every timing figure that the stages print equals that of s29 and q14 to the last digit (placed
+0.049 and -0.399 ns, routed -0.002 and -0.031 ns, after the ECO +0.119 and +0.001 ns), and the
routed pictures of the final databases are the same files, byte for byte, as
``pictures/s29_routed.png`` and ``pictures/q14_routed.png``. The stages took longer than in s29
and q14, because the model studies, a clean-checkout CI run and the format draws ran beside them
(15 cores for at most 14 threads of layout and up to 14 more):

.. list-table::
   :header-rows: 1

   * - stage
     - s30 (base)
     - q15 (64QAM revision)
   * - synthesis, floorplan, grid
     - 150 s, 24 s, 5 s
     - 160 s, start on s30's grid 28 s
   * - placement, clock tree
     - 1,120 s, 445 s
     - 1,101 s, 561 s
   * - routing, ECO
     - 4,487 s, 4,081 s
     - 4,728 s, 5,663 s
   * - touch-up, patch stage, GDS
     - 2,874 s, 8 s, 49 s
     - 1,499 s, 8 s, 50 s

Sign-off
--------

Both sign-off runs were started on 373daa3 from the layout's clone, the revision's 15 minutes
after the base's, with a link beside the clone to the folder of the specification's locked
limits, so that ``lock`` compared them::

    make signoff THREADS=7 SIGNOFF_ARGS=--record
    make signoff VARIANT=qam64 BASE_READY=1 THREADS=7 SIGNOFF_ARGS=--record

The base's bench (15 of 15) and mutant check (2 of 2, 3,579 s) ran the new ``edge`` slots, and
the revision's bench (16 of 16) ran them and the new ``qam64`` slots, all at 62,560 cycles for a
K = 16 slot. The own checks of the base gave the figures of s29 exactly: clock budget FAIL
(clk_jd skew 0.363 ns at slow and 0.282 ns at fast), utilization FAIL (50.77%), the four-state
run FAIL for the RTL and PASS for the netlist, scan shift, pins and SRAM-net antennas PASS.

The base's run ended with ``SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` in 4,712 s (DRC 0 markers in 4,688 s), with the figures of s29: setup
+0.119 ns, hold +0.088 / +0.074 / +0.052 ns, IR drop 0.18%, 115.15 mW, 80,759 cells without
buffers and ties, mutants 93.3% of all and 80.0% of control. Coverage rose to 99.88% of lines and
99.79% of branches (s29: 99.79% and 99.68%) with the new slots. ``make signoff`` ended with exit
status 2, from the own checks.

The revision's run had passed 26 checks, among them ``bench``, ``slack``, ``lvs``, ``ir`` and
``gatesim`` (24 of 24), when it was ended before ``drc``, ``mutants`` and ``rtl`` gave
a verdict, so q15 has no sign-off verdict. q14's stands for the same layout, with the bench of
the earlier cases.

Not done
--------

- The gate-level comparison of the two final netlists and the hand-off views were not run
  again. The layouts repeat s29 and q14 exactly, whose comparison passed (11 of 11 runs, 71,418
  words) and whose views were written and checked (``runs/s29_rebuild.rst``), but the
  comparison's bench runs now hold the two new ``edge`` slots, which no gate-level comparison
  has run.
- The own checks fail as in s29 and q14, so neither revision is signed off by the
  specification's rule.
