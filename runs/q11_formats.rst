Run q11: the 64QAM formats of E = 10
=====================================

Commits 9b2e212 and 833d415 give a 64QAM slot at E = 10 (enable set and a code 10 or 11 among
its K) the formats F = 7, P = 3 and J = 0 in the 64QAM revision (64QAM note, Q10; design review,
row M12). The base's RTL is that of 5ec0761 and its layout stays run s26. This record gives the
checks of the change, then the revision's layout (q11) and its sign-off.

Checks of the change
--------------------

All on the machine of the usual kind (15 cores, 47 GiB), beside the layout run below.

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``make qam64-bench`` (in a copy with the same patches, ``-j 8``)
     - 833d415
     - ``bench`` 16 of 16 items, ``bench_slot_cycles`` 62,560 (58 s)
   * - the same bench on three copies of the RTL, one fault each
     - 833d415
     - each fails one run: the formats without the enable (``fine`` set by the codes and E alone)
       fails ``slot_length`` on case ``edge`` slot 11, a base slot at E = 10 with codes 10 and
       11; the codes' search over all 16 codes instead of K fails ``qam64`` on case ``qam64``
       slot 6; the clamp's flag left out fails ``qam64`` on the EVENTS read after slot 5
   * - ``make qam64-model-test`` (``JD_MODEL_JOBS=3``)
     - 833d415
     - 1,992 passed, 12 failed (5 in the random slots 301, 303 and 305, 7 in the format
       draws), exit status 1
   * - the same with ``--fault no-fine-formats``
     - 833d415
     - 1,975 passed, 29 failed: the check of the formats, the word comparison of ``qam64``, 6 in the random slots 301 and 305, and 21 in the format draws (17 slots against the reuse variant, 4 against the exact solution only)
   * - ``make seq-equiv`` (the MAC lane cut, the sequencer proved with the rest, enable tied
       to 0)
     - 833d415
     - PASS in 263 s, 10,579 of 10,579 equivalences
   * - ``scripts/seq_equiv.sh`` on a copy whose sequencer takes the formats without the enable
     - 9b2e212 and 833d415
     - fails: 10 of 10,579 equivalences unproven (``u_sequencer.pivot_exponent``, ``coupling_offset``, ``product_offset``, ``saturation_event`` and ``u_bias_sinr.slot_exponent``), 238 s on 9b2e212 and 235 s on 833d415
   * - ``make regression-compare COMPARE_JOBS=3`` (the base's 11 runs on both revisions, enable
       clear)
     - 833d415
     - PASS, 11 of 11 runs, 71,418 words equal, 325 s
   * - ``make qam64-format-sweep`` (``JD_MODEL_JOBS=3``)
     - b052768
     - table in the 64QAM note, Q10

Format draws (``make qam64-model-test``), 400 random 64QAM slots, model against the exact
solution:

.. code-block:: text

   format draws random_qam64_cases(200, 4242), random_qam64_cases(200, 9191): 400 slots, every code 10 or 11 64QAM with the enable set
      E slots  worst_x_dB  median_x_dB  worst_formats_dB  missed  formats  reuse  both  neither
      8   127       -28.6        -44.0             -28.6       3        0      2     0        1
      9    73       -26.0        -46.0             -33.7       3        0      3     0        0
     10   200       -23.6        -50.1             -31.2      37        2     31     1        3
     slots that miss against the exact solution: 43 of 400; against the reuse variant (the formats): 3, of which 0 meet the limits against the exact solution

With ``--fault no-fine-formats`` (the formats of the numerics section in these slots too):

.. code-block:: text

   format draws random_qam64_cases(200, 4242), random_qam64_cases(200, 9191): 400 slots, every code 10 or 11 64QAM with the enable set
      E slots  worst_x_dB  median_x_dB  worst_formats_dB  missed  formats  reuse  both  neither
      8   127       -28.6        -44.0             -28.6       3        0      2     0        1
      9    73       -26.0        -46.0             -33.7       3        0      3     0        0
     10   200       -22.6        -44.1             -24.0      40        5     20    12        3
     slots that miss against the exact solution: 46 of 400; against the reuse variant (the formats): 17, of which 0 meet the limits against the exact solution

Layout (q11)
------------

``make final VARIANT=qam64 BASE_READY=1 THREADS=12`` ran from 02:03 UTC on 28 December 2026 on a
clean checkout of 833d415, in a build folder that held a copy of the base's databases of run s26
(``build/base``, the grid database and the final database that the pin and macro checks read), so
that only the revision's chain ran, from synthesis, on the base's grid database with the outline,
pins and macros frozen, under ``scripts/peak_memory.py``: 11,206 s, peak 10.62 GiB (the ECO). Up to
about 02:35 UTC the placement ran beside the format sweep, whose processes then took fifteen BLAS
threads each (fixed by 45a9375), so the placement time is longer than it would be alone.

Slow corner, WNS / TNS (ns) / endpoints within 0.2 ns of setup:

.. list-table::
   :header-rows: 1

   * - stage
     - q10 (5ec0761, seven threads beside s26)
     - q11 (833d415, twelve threads)
   * - synthesis: cells without buffers, flip-flops
     - 84,714, 7,179
     - 84,955, 7,180
   * - placed
     - +0.015 / 0 / 168
     - −0.046 / −0.05 / 169
   * - after the tree
     - −0.016 / −0.02 / 173
     - +0.043 / 0 / 104
   * - global route, before / after repair
     - −0.647 / −0.273 (TNS −3.22, 361 near)
     - −0.886 / −0.348 (TNS −2.51, 368 near)
   * - routed, before the ECO
     - +0.028 / 0 / 6
     - **+0.050 / 0 / 13**
   * - antenna nets after the detailed route
     - 51
     - 41
   * - hold routed, slow / fast
     - −0.056 / −0.306
     - +0.075 / −0.024
   * - after the ECO (round kept)
     - +0.064 / 0 / 6 (round 2)
     - +0.053 / 0 / 13 (round 1; round 2 the same setup, hold fast +0.055)
   * - after the touch-up (final database)
     - +0.064 / 0 / 6
     - +0.053 / 0 / 13
   * - hold final, slow / fast
     - +0.094 / +0.040
     - +0.107 / +0.027

Every global route had 0 overflow and every detailed route 0 router violations. The touch-up
took 10 drivers over their capacitance limit one size up in one pass and rerouted 26 nets; no
clock pin was over its slew limit. The routed worst paths are in the MAC lanes, as in q10 (lane
1's ``b_im_digits_ri[17]`` to ``p_ri[30]``, +0.05 ns; lane 1's ``init_held[17]`` to
``init_im[33]``, +0.06 ns), and none runs through the logic that 833d415 changed.

Stage times (wall-clock seconds): synthesis 194, start on the grid database 35, placement 1,737,
clock tree 435, routing 3,564, ECO 3,645 (two rounds), touch-up 1,511, GDS 77.

The picture of the final database is ``pictures/q11_routed.png``.

Sign-off (q11)
--------------

The checkout was then moved to d2f423c, whose changes after 833d415 are in the model test's
thread count, the format sweep, the documents and this record, so no stage ran again, and
``make signoff VARIANT=qam64 BASE_READY=1 THREADS=12 SIGNOFF_ARGS=--record`` ran from 05:14 UTC
under ``scripts/peak_memory.py``:

.. code-block:: text

   SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record

Per check: ``slack`` 39 items, setup +0.053 ns func slow (0.052558 ns (at least 0), u_mac_array.lane[1].u_lane.init_held[17]_reg/Q to u_mac_array.lane[1].u_lane.init_im[33]_reg/D), shift slow +3.396 ns; hold +0.107 / +0.085 / +0.027 ns at slow / typical / fast; ``drc`` 0 violations (5,454 s); ``lvs`` 11 of 11; ``ir``: 0.12% (1.48 mV) on VDD and 0.16% (1.96 mV) on VSS at the feed points of the chip's TopMetal2 straps; power 116.84 mW at typical (clock 43.01, macros 12.42); ``size`` 84,953 cells without buffers and ties (at most 94,500); coverage 99.88% lines and 99.79% branches; mutants 90.0% of all and 80.0% of control, survivors 12, 19, 29, 90, 91, 98, 110; ``rtl`` 7 of 7; ``gatesim`` 24 of 24; ``frozen`` 3 of 3. ``--record`` renewed the ``jd-qam64`` rows of ``runs/signoff.csv``. Memory: signoff-qam64 FAIL, exit 2, 5483 s, tree 30.24 GiB, single 10.14 GiB (/opt/eda/bin/python3 -I -B -c import sys; sys.path.insert(0, sys.argv.pop(1)); from signoff.cli impo)

Its own checks, beside it: ``check_macros_frozen`` and ``check_pins`` PASS against the base's
final database; the start utilization FAIL (52.45% against 52.50% to 53.50%; q10 started at
52.53%), the final database's 52.64% PASS; scan shift PASS (8 chains, 7 of 996 flip-flops on
clk_jd and 1 of 208 on clk_ring, 0 mismatches); the four-state run of the final netlist PASS
(2,020 cycles, 0 unknown samples) and that of the RTL does not elaborate (lines 1723 and 1762 of
the revision's sequencer); the strict SRAM antenna deck PASS (0 markers); the clock budget FAIL:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ns)
     - register skew (ns)
     - SRAM advance (ns)
   * - clk_jd, slow
     - 1.835 / 1.975 / 2.134
     - 0.299 (budget 0.25)
     - 0.478 to 0.573
   * - clk_jd, fast
     - 0.831 / 0.897 / 0.991
     - 0.160 (budget 0.15)
     - 0.227 to 0.291
   * - clk_ring, slow
     - 0.677 / 0.735 / 0.808
     - 0.131
     -
   * - clk_ring, fast
     - 0.272 / 0.309 / 0.359
     - 0.087
     -

The latest clk_jd registers at slow are lane 2's ``b_im_digits[13]`` (2.134 ns, behind the ECO's
clock trim ``clock_trim_1_5``) and lane 2's ``a_im`` bits (2.119 ns); the earliest are the
sequencer's matched-filter data registers in ``clk_jd_region_0`` (1.835 ns). q10's latest
registers, the sequencer's matched-filter write registers at 2.505 ns, now arrive at 1.836 ns.

Beside the sign-off run, ``make views VARIANT=qam64 BASE_READY=1`` and ``make check-handoff-sdc
VARIANT=qam64 BASE_READY=1`` wrote the views of the three corners (one corner a session) and
passed: 6 files, largest difference 0.0005 ns, 1,087 s for both. The gate-level LLR comparison
of the s26 and q11 final netlists was not run.
