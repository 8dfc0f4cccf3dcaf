Runs s16 and q04: release 1.0, both revisions from one make release
==================================================================

``make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record`` ran once, without a stop or a change
of files, on a clean checkout of commit d2e350c with an empty ``build/`` (a link to a folder
outside the checkout). It built the base's grid database, ran the base chain (s16) and the 64QAM
chain (q04) side by side to GDS at seven threads each on the 15 cores of the machine, then both
sign-off runs with their own checks and the gate-level LLR comparison beside them, then the
views of both. This is release 1.0: the tag ``v1.0`` is on commit d2e350c.

The RTL is that of commit 564983f for both revisions, as in s15 and q03, and the flow scripts are
those of 28bad72 and 995c2fe, which s15 and q03 took up partway. Every figure of timing, area,
power and the checks below equals that of s15 and q03 to the digit, which shows that the flow
repeats exactly at a pinned thread count: synthesis, placement, the clock tree, routing, the ECO
and the touch-up made the same choices. Only the stage times differ, since the machine carried
no other run this time.

Stages
------

Wall-clock seconds of each stage, both chains sharing the machine (``build/VARIANT/STAGE/time.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - base s16 (s)
     - WNS / TNS base (ns)
     - 64QAM q04 (s)
     - WNS / TNS 64QAM (ns)
   * - synthesis
     - 143
     - 76,226 cells without buffers, 6,537 flip-flops
     - 147
     - 83,340 cells without buffers (+9.3%), 6,678 flip-flops
   * - floorplan, grid
     - 25, 5
     -
     - 32 (start on the base's grid)
     -
   * - placement
     - 998
     - -0.184 / -0.65
     - 1,019
     - -0.163 / -0.37
   * - clock tree
     - 539
     - -0.154 / -0.50
     - 656
     - -0.172 / -0.38
   * - routing (global route with repair, detailed route, extraction)
     - 4,046
     - -0.203 / -0.20, 50 antenna nets, 0 router violations
     - 4,525
     - -0.227 / -0.91, 33 antenna nets, 0 router violations
   * - ECO
     - 4,353
     - +0.027 / 0 (round 1 kept)
     - 4,629
     - +0.022 / 0 (round 2 kept)
   * - electrical touch-up
     - 1,118 (9 drivers resized)
     - +0.027 / 0
     - 1,216 (2 drivers resized)
     - +0.024 / 0
   * - GDS
     - 58
     -
     - 59
     -

Stage time to GDS: 11,285 s for the base and 12,283 s for the revision (12,929 s and 14,038 s
in s15 and q03, whose machine was shared with other work). The layout phase took 3 h 28 min of
wall time, from 19:15 to 22:43 (UTC, 25 December 2026). The ECO's rounds, as in s15 and q03:

.. list-table::
   :header-rows: 1

   * - after
     - base setup / hold slow / hold fast (ns), capacitance misses, antenna nets
     - 64QAM setup / hold slow / hold fast (ns), capacitance misses, antenna nets
   * - routing
     - -0.203 / -0.005 / +0.006, 11, 50
     - -0.227 / -0.010 / +0.002, 5, 33
   * - ECO round 1
     - +0.027 / +0.069 / +0.025, 8, 0
     - -0.071 / +0.109 / +0.049, 2, 0
   * - ECO round 2
     - +0.027 / +0.092 / +0.052, 8, 0
     - +0.022 / +0.115 / +0.060, 2, 0
   * - touch-up
     - +0.027 / +0.068 / +0.022, 0
     - +0.024 / +0.113 / +0.060, 0

Both global routes had 0 overflow. The base's first ECO round needed two antenna passes (830 and
822 s), as in s15.

Sign-off
--------

Both sign-off runs started at 22:43, once both layouts were done, seven threads each. Their last
lines:

::

    SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record

They took 4,573 s and 4,730 s; DRC was the longest check (4,568 s and 4,724 s). Both rows that
``--record`` wrote into ``runs/signoff.csv`` are equal to the ones that s15 and q03 wrote, so the
file did not change.

.. list-table::
   :header-rows: 1

   * - item
     - base (s16)
     - 64QAM (q04)
   * - setup slack, func, slow / typical / fast
     - +0.027 / +1.998 / +2.802 ns
     - +0.028 / +2.034 / +2.831 ns
   * - setup slack, shift, slow
     - +3.197 ns
     - +3.492 ns
   * - hold slack, func, slow / typical / fast
     - +0.068 / +0.052 / +0.022 ns
     - +0.113 / +0.102 / +0.060 ns
   * - electrical, DRC, LVS, antenna, routing, grid
     - 19 of 19, 3 of 3 (0 violations), 11 of 11, pass, pass, pass
     - 19 of 19, 3 of 3 (0 violations), 11 of 11, pass, pass, pass
   * - frozen pins, pin order and outline against the base's grid database
     - not applicable
     - 3 of 3
   * - power at typical, workload
     - 109.24 mW (clock 39.49 mW, macros 12.43 mW)
     - 107.89 mW (clock 39.26 mW, macros 12.42 mW)
   * - static IR drop at the 672 feed points a net
     - 0.22% (2.62 mV)
     - 0.22% (2.67 mV)
   * - bench, coverage
     - 15 of 15 runs, slot 62,560 cycles; 99.87% lines, 99.55% branches
     - 16 of 16 runs, slot 62,560 cycles; 99.87% lines, 99.56% branches
   * - mutants
     - 96.7% of all, 75.0% of control; survivors 28, 90, 92, 94, 99, 109
     - 96.7% of all, 80.0% of control; survivors 29, 90, 92, 99, 109
   * - check against the RTL, gate-level simulation
     - 7 of 7 (775 of 21,737 compare points on 20,000 random cycles, the rest by proof); 22 of 22
     - 7 of 7 (786 of 22,155 on random cycles); 24 of 24
   * - die, cell area, wire length
     - 3,926,109 um2, 1,381,927 um2, 5.626 m
     - 3,926,109 um2, 1,438,043 um2, 5.613 m

The survivors are the cases of ``make mutant-proofs`` (``runs/mutant_proofs.rst``): every one is
proved equivalent but 90, whose proof at the outputs is undecided (``signoff/pending``,
mutant_survivors).

Own checks
----------

Run by ``make signoff`` beside each sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - base (s16)
     - 64QAM (q04)
   * - scan shift on the final netlist
     - PASS, 8 chains: 7 of 904 or 905 flip-flops on ``clk_jd``, 1 of 205 on ``clk_ring``,
       0 mismatches
     - PASS, 8 chains: 7 of 924 or 925, 1 of 208, 0 mismatches
   * - four-state runs, RTL and final netlist
     - PASS
     - PASS
   * - utilization by the specification's definition
     - PASS, 48.57% on the final database
     - PASS, 50.99% at the start, 51.28% on the final database
   * - pins (``check_pins``)
     - PASS, 141 pins in order
     - PASS, and 143 pins equal in shape and position to the base's final database
   * - macros (``check_macros_frozen``)
     - not applicable
     - PASS, 10 macros equal to the base's final database
   * - SRAM antennas, strict deck
     - PASS, 0 markers
     - PASS, 10 markers on 2 gates, none over a ratio of 220
   * - clock budget (``make clock-budget``)
     - FAIL: register skew 0.367 ns at slow (0.25 allowed), 0.234 ns at fast (0.15); insertion
       up to 2.079 ns
     - FAIL: register skew 0.352 ns at slow, 0.230 ns at fast; insertion up to 2.083 ns; the
       clocks of u_fb1, u_fb2 and u_piv 0.655 to 0.670 ns ahead of the register mean (0.65)

The clock-budget misses are the pending item clock_skew, with the same figures as s15 and q03.
Each ``make signoff`` therefore ended with exit status 2, and ``make release`` as well.

Gate-level LLR comparison
-------------------------

``scripts/regression_compare.sh -j 2 -e 1`` ran beside the sign-off runs on the two final
netlists that were signed off (``build/base/final/jd_top.v`` and ``build/qam64/final/jd_top.v``),
with the revision's bench and the 64QAM enable clear, from 22:43 to 00:33 (6,615 s):

::

    regression-compare: PASS, 11 of 11 runs, 71418 words compared

Every run compared the same words with 0 differing, taken cycle for cycle; both benches passed
every run. Unlike the comparison of s15 and q03, whose base netlist came from the first
touch-up, the base netlist here is the one that sign-off passed. Both final netlists are equal
byte for byte to those of s15 (second touch-up) and q03.

Views
-----

``make views`` then wrote, for each revision, ``build/VARIANT/views/``: ``jd_top.gds``,
``jd_top.lef``, ``jd_top.v``, Liberty and SPEF at the slow, typical and fast corners (one
OpenROAD session a corner) and ``jd_top_func.sdc`` and ``jd_top_shift.sdc``; eleven files each.
``make release`` ended at 00:35, 5 h 20 min after it started, with exit status 2 from the two
clock-budget checks.

The routed pictures that ``flow/final.tcl`` wrote are byte for byte those of s15 and q03
(``runs/pictures/s15_routed.png`` and ``runs/pictures/q03_routed.png``). The GDS files differ
from s15's and q03's in their bytes; they were not compared further.

Where the register skew of s16 comes from
-----------------------------------------

The clock-budget report of s16 gives each branch's spread at slow: the free branch
``clk_jd_region_0`` alone spans 1.804 to 2.079 ns, and the array gate ``u_cell_2``'s branches
start at 1.713 ns. The latest registers, ``u_sequencer.mf0_write_data`` and ``mf1_write_data``,
hang on the leaves ``clkbuf_leaf_33`` to ``clkbuf_leaf_38`` of region 0, each a buf_16 with five
to eight sinks within 30 um of it. A query of the final database shows all six leaves at y = 260
to 302 um, x = 220 to 457 um, driven by ``clkbuf_3_2_0_clk_jd_region_0_out`` at (226.6, 597.2):
the level-3 buffer sits some 300 um north of every leaf it drives, so its net crosses that
distance before it fans out. The tree stage's database (``build/base/cts/jd_top.odb``) holds the
same six leaves and the same buffer position, so the tree builder placed it there. Moving such a buffer to the centroid of its loads (as the tree stage
already does for the clock gates) is the next step for the pending item clock_skew; it was not
tried in this run.
