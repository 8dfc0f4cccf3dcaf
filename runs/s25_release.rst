Runs s25 and q09: release 1.1
=============================

``make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
231f774 with an empty ``build/`` (a link to a folder outside the checkout), from 02:27 UTC on
27 December 2026, on a machine of the usual kind (15 cores, 48 GiB). It built the base's grid
database, then the base chain (s25) and the 64QAM chain (q09) side by side to GDS at seven
threads each, under ``scripts/peak_memory.py`` (whole process tree, every five seconds).

The base's layout ended at 05:05 and its sign-off run started beside the revision's layout. The
revision's touch-up then ended with hold at -0.004 ns at slow on one SRAM data input (below),
which its sign-off run would have failed. Commit a03cb99 adds a hold repair on the touch-up's
own extraction. From a copy of the release run's build folder, on a checkout of a03cb99, ``make
final VARIANT=qam64`` reran only the revision's touch-up and GDS (every earlier stage kept its
checksum), and the revision's sign-off run, its views and the gate-level comparison ran there.
The release run's comparison, started on the first netlist, was stopped, and its 64QAM sign-off
step was stopped as it began. On the same copy, ``make final VARIANT=base`` on a03cb99 reran the
base's touch-up, which met hold and so took the steps of 231f774, and wrote a final database
equal byte for byte to the one that was signed off (SHA-256 ``ed4f61ef...``) and an extraction
that differs only in its date line, so the GDS stage did not run again. Both signed-off layouts
are therefore those of commit a03cb99, which carries the tag ``v1.1``.

The RTL is that of commit 2f49944 for both revisions, the RTL of s23, q07, s24 and q08. The flow
differs from s24's and q08's (``s24_release.rst``) in the order of the SRAM clock buffers
(e28e82a) and in the touch-up (231f774, a03cb99).

Figures below were read from the build folders (``build/VARIANT/STAGE/timing.txt``,
``route.txt``, ``eco.txt``, ``size.txt``, ``time.txt``), from the sign-off reports and from the
memory trace. Release 1.0's endpoints within 0.2 ns were counted afterwards on its own
databases with its own scripts (``s24_release.rst``). The rebuild of release 1.0 is the run on
a second machine described in ``s20_margin.rst``; its figures are those of its report.

Stages
------

Slow corner, WNS / TNS (ns) / endpoints within 0.2 ns of setup.

.. list-table::
   :header-rows: 1

   * - stage
     - base: release 1.0 (s16)
     - base: rebuild of 1.0
     - base: release 1.1 (s25)
     - 64QAM: release 1.0 (q04)
     - 64QAM: rebuild of 1.0
     - 64QAM: release 1.1 (q09)
   * - synthesis: cells without buffers, flip-flops
     - 76,226, 6,537
     - equal to s16
     - 80,197, 7,039
     - 83,340, 6,678
     - equal to q04
     - 83,070, 7,180
   * - placed
     - -0.184 / -0.65 / 148
     - -0.184
     - -0.097 / -0.10 / 137
     - -0.163 / -0.37 / 220
     - -0.163
     - +0.050 / 0 / 268
   * - after the tree
     - -0.154 / -0.50 / 258
     - -0.154
     - -0.160 / -0.16 / 135
     - -0.172 / -0.38 / 176
     - -0.172
     - +0.088 / 0 / 199
   * - register skew after the tree, slow / fast (ns)
     - 0.319 / 0.133
     - not in the report
     - 0.406 / 0.293
     - 0.268 / 0.119
     - not in the report
     - 0.266 / 0.190
   * - global route, before / after repair
     - -0.818 / -0.511 (TNS -9.57)
     - -0.818 / -0.511
     - -0.860 / -0.367 (TNS -3.23, 279 near)
     - -0.788 / -0.345 (TNS -7.85)
     - not in the report
     - -0.654 / -0.367 (TNS -3.59, 461 near)
   * - routed, before the ECO
     - -0.203 / -0.20 / 15
     - -0.171 / -0.19
     - **+0.139 / 0 / 3**
     - -0.227 / -0.91 / 113
     - -0.166 / -0.72
     - **+0.061 / 0 / 5**
   * - antenna nets after the detailed route
     - 50
     - 54
     - 57
     - 33
     - 31
     - 53
   * - hold routed, slow / fast
     - -0.005 / +0.006
     - not in the report
     - -0.030 / -0.038
     - -0.010 / +0.002
     - not in the report
     - -0.023 / -0.144
   * - after the ECO (round kept)
     - +0.027 / 0 (round 1)
     - not in the report
     - +0.140 / 0 / 6 (round 1)
     - +0.022 / 0 (round 2)
     - not in the report
     - +0.027 / 0 / 39 (round 1)
   * - after the touch-up (final database)
     - +0.027 / 0 / 23
     - +0.011
     - **+0.143 / 0 / 5**
     - +0.024 / 0 / 106
     - -0.057
     - ****+0.024 / 0 / 38****
   * - hold final, slow / fast
     - +0.068 / +0.022
     - not in the report
     - +0.112 / +0.051
     - +0.113 / +0.060
     - not in the report
     - +0.088 / +0.052
   * - sign-off setup, func, slow
     - +0.027
     - +0.0097
     - +0.143
     - +0.028
     - -0.057 (failed)
     - +0.024 ns

Placement, the tree and global routing gave the figures of s24 and q08 to the digit. Both
global routes had 0 overflow, and every detailed route 0 router violations. The routed pictures
that ``flow/final.tcl`` wrote are ``runs/pictures/s25_routed.png`` and
``runs/pictures/q09_routed.png``.

Stage times (wall-clock seconds, both chains sharing the machine):

.. list-table::
   :header-rows: 1

   * - stage
     - s16
     - s25
     - q04
     - q09
   * - synthesis
     - 143
     - 151
     - 147
     - 164
   * - placement
     - 998
     - 1,070
     - 1,019
     - 1,000
   * - clock tree
     - 539
     - 417
     - 656
     - 461
   * - routing
     - 4,046
     - 3,262
     - 4,525
     - 3,445
   * - ECO
     - 4,353
     - 3,186
     - 4,629
     - 3,411
   * - electrical touch-up
     - 1,118
     - 1,152
     - 1,216
     - 1,283 (231f774), 2,505 (a03cb99)
   * - GDS
     - 58
     - 53
     - 59
     - 60
   * - to GDS
     - 11,285
     - 9,319
     - 12,283
     - 11,076

The ECO and the touch-up
------------------------

.. list-table::
   :header-rows: 1

   * - after
     - base s25: setup / hold slow / hold fast (ns), slew and capacitance misses, antenna nets
     - 64QAM q09: the same
   * - routing
     - +0.139 / -0.030 / -0.038, 3 and 12, 57
     - +0.061 / -0.023 / -0.144, 0 and 17, 53
   * - ECO round 1 (kept in both)
     - +0.140 / +0.125 / +0.051, 3 and 8, 0
     - +0.027 / +0.001 / +0.016, 0 and 10, 0
   * - ECO round 2
     - +0.140 / +0.125 / +0.052, 3 and 8, 0
     - +0.028 / +0.089 / -0.087, 0 and 10, 0
   * - touch-up of 231f774
     - +0.143 / +0.112 / +0.051; 13 drivers resized, 1 clock buffer, 0 left
     - +0.024 / -0.004 / +0.017; 10 drivers resized, 1 clock buffer, 0 left
   * - touch-up of a03cb99
     - +0.143 / +0.112 / +0.051; the database of 231f774, byte for byte (no hold repair)
     - +0.024 / +0.088 / +0.052; 10 drivers resized, 1 clock buffer, 7 hold cells, 0 left

The base's ECO needed one antenna pass in its first round (807 s), where s24's needed two.
Each ECO ran two rounds, since the rounds counted slew and capacitance misses that they did not
take: the three slew misses of the base are the SRAM data inputs ``u_mf0`` ``A_DIN[12..14]``
that failed s24's sign-off. The touch-up of 231f774 took them (``place45128`` to
``place45130``, buf_4 to buf_8) with ten other drivers, and gave
``u_rsqrt.stage1_seed[4]_reg/CLK`` (173 ps at typical) and, in the revision,
``u_sequencer.mf0_write_data[17]_reg/CLK`` (167 ps) a buf_4 each. Both electrical misses of s24's
sign-off are gone in s25's (below).

In the revision the ECO's first round lost 0.034 ns of setup: its capacitance repair put a
buf_1 (``fanout52327``) on 0.20 pF in the path from ``u_mac_array.scale_pre_shift[0]`` to the
array's ``entry[*].word[2]`` registers, 1.03 ns of delay at a slew of 1.26 ns, and the round's
setup repair and useful skew (three buffers in front of ``entry[31].word[2]``, -0.289 to
+0.052 ns) brought it back to +0.027 ns. This is the electrical repair that cost q07 0.46 ns
without setup repair (``s21_margin.rst``).

Its hold at slow after round 1 was +0.001 ns, on the SRAM data inputs of ``u_mf1``, whose hold
time is 0.87 ns at slow. The touch-up's reroute moved it by 5 ps:

::

    Startpoint: u_loader.write_data_high[19]_reg
    Endpoint: u_mf1.u_macro (rising edge-triggered flip-flop clocked by clk_jd)
      1.727 ^ u_loader.write_data_high[19]_reg/CLK (sg13g2_sdfrbpq_1)
      2.048 ^ u_loader.write_data_high[19]_reg/Q (sg13g2_sdfrbpq_1)
      2.283 ^ place46173/X (sg13g2_buf_4)
      2.302 ^ u_mf1.u_macro/A_DIN[19] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      1.405 ^ u_mf1.u_macro/A_CLK, library hold time 0.870
                                     -0.004   slack (VIOLATED)

Commit a03cb99 repairs hold once more in the touch-up, with the flow's margin of 0.05 ns, on the
touch-up's own extraction, whenever a corner misses it, and fails the stage on a miss that is
left. On q09 it found hold at -0.004 ns at slow (+0.017 ns at fast), put in 7 cells
(``RSZ-0046``: 8 endpoints with hold violations), routed 17 nets again and extracted: hold
+0.088 ns at slow and +0.052 ns at fast, setup +0.024 ns. The stage took 2,505 s with its two
detailed routes.

Paths
-----

Before (the rebuild of release 1.0, from its report): ``u_sequencer.phase[2]`` to ``step[2]``
(routed -0.16 ns, 64QAM, 45 cells), ``record_column[28]`` to ``bank_write_data[58]`` (-0.17 ns),
``codes[3]`` to ``unit_index[1]`` (-0.05 ns), the lanes' products (lane 1 ``b_im[8]`` to
``p_ii[24]``, -0.17 ns), ``wb_shift_early`` to the lane result (+0.06 ns) and ``init_held`` to
``init_im`` (-0.02 ns).

After, the worst routed paths of each revision (``route/paths_slow.txt``) and after the ECO
(``eco/paths_slow_round1.txt``):

.. list-table::
   :header-rows: 1

   * - revision
     - path
     - routed
     - after the ECO
   * - base
     - ``u_sequencer.inner[2]`` to ``u_sequencer.pending[29]``
     - +0.14
     - +0.14
   * - base
     - lane 1 ``b_im_digits_ri[10]`` to ``p_ri[27]``
     - +0.15
     - +0.14
   * - base
     - ``u_sequencer.codes[1]`` to ``u_sequencer.pending[21]``
     - +0.17
     - +0.16
   * - base
     - ``u_sequencer.outer[1]`` to ``u_sequencer.pivot_done``
     - +0.20
     - beyond the five worst
   * - base
     - lane 0 ``acc_re[0]`` to ``acc_re[27]``
     - +0.21
     - beyond the five worst
   * - 64QAM
     - lane 0 ``acc_im[2]`` to ``acc_im[30]``
     - +0.06
     - beyond the five worst
   * - 64QAM
     - lane 0 ``sign_re_2`` to ``acc_re[31]``
     - +0.12
     - beyond the five worst
   * - 64QAM
     - lane 3 ``acc_re[3]`` to ``acc_re[39]``
     - +0.13
     - beyond the five worst
   * - 64QAM
     - ``u_mac_array.scale_pre_shift[0]`` to ``entry[5].word[2]`` (and 4 more entries)
     - beyond the five worst
     - +0.03

No path of the rebuild's cones is among the worst routed paths. The sequencer's remaining paths
into ``pending`` and ``pivot_done`` and the lanes' products and accumulators lie within 0.2 ns.

Sign-off
--------

The base's sign-off run started at 05:05, when its layout had ended, and the revision's at 06:13
on the database of a03cb99, seven threads each. Their last lines:

::

    SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record

They took 4,126 s and 5,000 s (the latter with its own checks); DRC was the longest check (4,108
s and 4,970 s). ``--record`` renewed both rows of ``runs/signoff.csv``: among them
``excepted_endpoints``, 2,738 for the base (release 1.0: 2,500) and 2,750 (2,498 before) for the
revision, since the reset bounds now end at clocked pins and the new RTL has more registers.

.. list-table::
   :header-rows: 1

   * - item
     - base (s25)
     - 64QAM (q09)
   * - setup slack, func, slow / typical / fast
     - +0.143 / +2.058 / +2.831 ns
     - +0.024 / +2.003 / +2.802 ns
   * - setup slack, shift, slow
     - +2.943 ns
     - +3.543 ns
   * - hold slack, func, slow / typical / fast
     - +0.112 / +0.085 / +0.051 ns
     - +0.088 / +0.094 / +0.052 ns
   * - electrical, clocks, DRC, LVS, antenna, routing, grid
     - 19 of 19, 16 of 16, 3 of 3 (0 violations), 11 of 11, pass, pass, pass
     - 19 of 19, 16 of 16, 3 of 3 (0 violations), 11 of 11, pass, pass, pass
   * - frozen pins, pin order and outline against the base's grid database
     - not applicable
     - 3 of 3
   * - power at typical, workload
     - 115.69 mW (clock 42.24 mW, macros 12.43 mW)
     - 115.86 mW (clock 42.53 mW, macros 12.40 mW)
   * - static IR drop at the 672 feed points a net
     - 0.15% (1.82 mV)
     - 0.15% (1.81 mV)
   * - bench, coverage
     - 15 of 15 runs, slot 62,560 cycles; 99.87% lines, 99.78% branches
     - 16 of 16 runs, slot 62,560 cycles; 99.88% lines, 99.79% branches
   * - mutants
     - 93.3% of all, 80.0% of control; survivors 12, 28, 90, 91, 98, 111
     - 90.0% of all, 80.0% of control; survivors 12, 19, 29, 90, 91, 98, 110
   * - check against the RTL, gate-level simulation
     - 7 of 7 (695 of 23,226 compare points on 20,000 random cycles, the rest by proof); 22 of 22
     - 7 of 7 (696 of 23,644 on random cycles); 24 of 24
   * - die, cell area, wire length
     - 3,926,109 um2, 1,424,968 um2, 5.998 m
     - 3,926,109 um2, 1,464,506 um2, 5.898 m
   * - clock arrival at slow (sign-off), clock pin slew at typical
     - 2.007 ns mean, 123.6 ps worst
     - 1.854 ns mean, 126.0 ps worst

Against release 1.0 (s16 and q04): setup at slow +0.143 ns against +0.027 ns in the base and
+0.024 ns against +0.028 ns in the revision; power 115.69 mW against 109.24 mW (the RTL has 502
flip-flops and some 4,000 cells more), IR drop 0.15% against 0.22%.

The survivors 28, 91, 98 and 111 are proved equivalent by ``make mutant-proofs``
(``runs/mutant_proofs.rst``), 90 is undecided at the outputs, and 12, which inverts the reset
term of the array's clock-gate enable, has neither a test nor a proof (``signoff/pending``,
mutant_survivors).

Own checks
----------

Run by ``make signoff`` beside each sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - base (s25)
     - 64QAM (q09)
   * - scan shift on the final netlist
     - PASS, 8 chains: 7 of 976 or 977 flip-flops on ``clk_jd``, 1 of 205 on ``clk_ring``,
       0 mismatches
     - PASS, 8 chains: 7 of 996 flip-flops, 1 of 208, 0 mismatches
   * - four-state runs, RTL and final netlist
     - netlist PASS (2,020 cycles, 0 unknown samples); RTL FAIL, does not elaborate in Icarus
       Verilog 13 (``jd_sequencer.v`` lines 1698 and 1737)
     - netlist PASS; RTL FAIL, does not elaborate (line 1765 of the revision's copy)
   * - utilization by the specification's definition
     - FAIL, 50.44% on the final database (52.5% to 53.5%)
     - FAIL, 52.04% at the start; 52.28% on the final database
   * - pins (``check_pins``)
     - PASS, 141 pins in order
     - PASS, 141 pins in order, against the base's final database
   * - macros (``check_macros_frozen``)
     - not applicable
     - PASS, 10 macros equal to the base's final database
   * - SRAM antennas, strict deck
     - PASS, 10 markers on 2 gates, none over a ratio of 220
     - PASS, 0 markers
   * - clock budget (``make clock-budget``)
     - FAIL: clk_jd register skew 0.294 ns at slow (0.25 allowed), 0.171 ns at fast (0.15);
       clk_ring 0.332 and 0.227 ns; insertion up to 2.136 ns, SRAM advance 0.488 to 0.567 ns
     - FAIL: clk_jd insertion up to 2.451 ns (2.2 allowed) at
       ``u_sequencer.mf0_write_data[17]``, register skew 0.711 ns at slow and 0.354 ns at fast,
       seven SRAM clock pins 0.659 to 0.708 ns ahead (0.65); clk_ring 0.186 ns at slow, within

The misses are the pending items clock_skew, utilization_start and four_state_rtl. The
four-state run of the RTL fails on the bank-write selects of commit ea15840, which index
``lane_bank_select[b][l]`` with two loop variables, which Icarus Verilog 13 rejects; no record
since that commit lists a run of it, and this release run is where it was found. Each ``make
signoff`` therefore ended with exit status 2.

Gate-level LLR comparison
-------------------------

``scripts/regression_compare.sh -j 5 -e 1`` ran on the two final netlists that were signed off
(``build/base/final/jd_top.v`` of s25 and ``build/qam64/final/jd_top.v`` of q09 on a03cb99),
with the revision's bench and the 64QAM enable clear, from 06:13 to 06:56 (2,545 s; five jobs
instead of the release's two, since it ran after the layouts):

::

    regression-compare: PASS, 11 of 11 runs, 71418 words compared

Every run compared the same words with 0 differing, taken cycle for cycle, and both benches
passed every run. The release run's own comparison had started on q09's first netlist and was
stopped.

Views
-----

``make views`` then wrote, for each revision, ``build/VARIANT/views/``: ``jd_top.gds``,
``jd_top.lef``, ``jd_top.v``, Liberty and SPEF at the slow, typical and fast corners (one
OpenROAD session a corner) and ``jd_top_<mode>_<corner>.sdc`` for both modes and three
corners; fifteen files each. The base's views were written by the release run after its
sign-off run (06:10 to 06:26), the revision's on a03cb99 after its own (07:37 to 07:49).
``make check-handoff-sdc`` passed for both:

::

    hand-off SDC: PASS, 6 files, largest difference 0.0005 ns, tolerance 0.005 ns (199 s)
    hand-off SDC: PASS, 6 files, largest difference 0.0005 ns, tolerance 0.005 ns (133 s)

The release run itself ended at 06:26 with exit status 2: its steps printed ``layout-base:
0``, ``layout-qam64: 0``, ``signoff-base: 2`` (the own checks of the list below),
``signoff-qam64: 143`` and ``compare: 2`` (both stopped by hand), ``views-base: 0`` and
``views-qam64: 2`` (stopped, since it had begun on the first database).

Memory of the release
---------------------

Peaks of the resident memory of each process tree, from ``scripts/peak_memory.py`` (every five
seconds):

.. list-table::
   :header-rows: 1

   * - job
     - peak of the tree
     - largest single process
     - duration
   * - ``make release`` on 231f774, both layouts side by side (to 05:05)
     - 17.9 GiB
     - 9.2 GiB (an ECO session)
     - 9,319 s (base to GDS)
   * - the same, while the base's sign-off and own checks ran beside the revision's touch-up
       and the first comparison
     - 28.9 GiB (at 05:25)
     - 8.4 GiB (the sign-off command itself)
     - base sign-off run 4,126 s
   * - the revision's sign-off run with its own checks, on a03cb99
     - 27.9 GiB
     - 8.8 GiB (the sign-off command itself); its routing check held 6.2 GiB in one tile
     - 5,000 s
   * - gate-level LLR comparison, five jobs
     - 6.1 GiB
     - 1.7 GiB (C++ compiler)
     - 2,545 s

The revision's sign-off, the comparison and the base's views ran side by side from 06:13, and
the base's touch-up on a03cb99 beside them from 06:14 to 06:37. The machine's total was not
traced; ``free`` read 27 GiB used and 19 GiB available at 06:24. No job was killed for memory.

Margin
------

The specification asks for a routed WNS of at least +0.10 ns at slow before the ECO and a
sign-off setup slack of at least +0.10 ns, in both revisions, with an ECO that repairs no setup.

.. list-table::
   :header-rows: 1

   * - run
     - routed, base / 64QAM (ns)
     - sign-off setup, base / 64QAM (ns)
   * - release 1.0 (s16, q04)
     - -0.203 / -0.227
     - +0.027 / +0.028
   * - rebuild of release 1.0
     - -0.171 / -0.166
     - +0.0097 / -0.057
   * - first attempt (s20, q05)
     - -0.547 / -0.860
     - not run
   * - second attempt (s21, q06)
     - -0.131 / +0.108
     - not run
   * - third attempt (s23, q07)
     - +0.091 / +0.105
     - not run
   * - s24, q08
     - -0.017 / +0.105
     - not reached
   * - release 1.1 (s25, q09)
     - +0.139 / +0.061
     - +0.143 / +0.024 ns

The base meets both halves in this release. The revision misses both: its routed worst path is
lane 0's accumulator feedback (``acc_im[2]`` to ``acc_im[30]``, +0.06 ns), which q08 routed at
+0.15 ns from the same placement and tree figures, and the ECO's capacitance repair cost it
0.034 ns more. The ECO still repairs setup. So the item stays in ``signoff/pending``
(timing_margin) with these figures, and the router's variation can still change the revision's
verdict.

Cells and area by unit
----------------------

From ``make unit-cells`` (the flow's synthesis without flattening; the sum can differ a little
from the flat netlist) on release 1.0's RTL (tag ``v1.0``) and on the RTL of this release, with
the area columns of commit a71aecc. Cells without buffers, flip-flops, own area in um2 (slow
Liberty, buffers included, without the units below):

.. list-table::
   :header-rows: 1

   * - unit
     - base, release 1.0
     - base, release 1.1
     - 64QAM, release 1.0
     - 64QAM, release 1.1
   * - each of the four lanes
     - 10,558, 465, 123,213
     - 10,701, 507, 125,394
     - 11,028, 465, 126,998
     - 10,533, 507, 123,797
   * - u_mac_array
     - 18,739, 1,396, 246,736
     - 18,760, 1,396, 246,869
     - 18,676, 1,396, 246,450
     - 18,612, 1,396, 245,601
   * - u_sequencer
     - 10,410, 1,400, 155,380
     - 9,909, 1,428, 152,057
     - 10,642, 1,401, 157,732
     - 10,295, 1,429, 155,317
   * - u_bias_sinr
     - 5,923, 727, 89,374
     - 5,732, 727, 88,268
     - 6,210, 748, 94,423
     - 6,210, 748, 94,423
   * - u_demapper
     - 4,369, 232, 50,715
     - 4,364, 232, 50,564
     - 8,278, 344, 95,994
     - 8,282, 344, 96,210
   * - u_rsqrt
     - 3,938, 175, 44,282
     - 3,791, 142, 41,677
     - 3,948, 175, 44,266
     - 3,842, 142, 41,831
   * - u_llr_out
     - 892, 232, 17,681
     - 892, 232, 17,681
     - 892, 232, 17,681
     - 892, 232, 17,681
   * - u_ring
     - 1,099, 326, 23,575
     - 1,099, 326, 23,575
     - 1,131, 330, 23,837
     - 1,131, 330, 23,837
   * - u_loader
     - 395, 121, 8,453
     - 395, 121, 8,453
     - 394, 121, 8,453
     - 394, 121, 8,453
   * - clock gates, synchronisers, reset synchronisers, top level
     - 43, 12, 971
     - 43, 12, 971
     - 43, 12, 971
     - 43, 12, 971
   * - total without the SRAMs
     - 88,040, 6,481, 1,130,019
     - 87,789, 6,644, 1,131,691
     - 94,326, 6,619, 1,197,799
     - 91,833, 6,782, 1,179,512

The flat netlists of the flow count 76,226 cells without buffers and 6,537 flip-flops (release
1.0) against 80,197 and 7,039 (base, release 1.1), and 83,340 and 6,678 against 83,070 and 7,180
(64QAM). By unit, without flattening, the base changed by -251 cells and +163 flip-flops; the
flat netlist grew by 3,971 cells and 502 flip-flops. So the growth lies in the flat synthesis,
which keeps register copies that the synthesis by unit merges; the per-lane copies of operands,
shifts and constants of commits e5f9a60 to 2f49944 are such copies. The growth was not traced
cell by cell.

Repeatability
-------------

s24 and s25 ran the same RTL and scripts but for e28e82a and the touch-up, on machines of the
same kind, at seven threads: their placement, tree and global-route figures are equal to the
digit, and their detailed routes are not (base: 58 and 57 antenna nets, routed -0.017 and
+0.139 ns; revision: 55 and 53, +0.105 and +0.061 ns). e28e82a fixed the order of the SRAM
clock buffers, which s24's tree stage took from memory addresses; whether s25's detailed route
repeats on another machine was not tried. So the detailed route still differs from run to run
by up to 0.16 ns here, against 0.03 to 0.08 ns in the rebuild of release 1.0.

