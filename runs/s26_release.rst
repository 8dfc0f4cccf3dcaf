Runs s26 and q10: both revisions with the formats F, P and J
==============================================================

The RTL of commit 5ec0761 gives the inverse, the pivot reciprocals and G more fraction bits from
E = 9 on (numerics section, formats and slot exponents; design review, row A1), in both
revisions, and the 64QAM revision's patch no longer touches the sequencer. The schedule and the
ports are unchanged, but the netlist is new, so both revisions were laid out again from
synthesis, the revision on the base's grid database with the outline, pins and macros frozen.

``make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
aaab74e with an empty ``build/`` (a link to a folder outside the checkout), from 15:29 UTC on 27
December 2026, on a machine of the usual kind (15 cores, 47 GiB), under
``scripts/peak_memory.py``. It built the base's grid database, then the base chain (s26) and the
64QAM chain (q10) side by side at seven threads each.

The base's touch-up (flow/size.tcl) resized five buf_1 drivers over their capacitance limit and
then found a sixth, ``place40420`` of the same placement group, over its limit on the rerouted
extraction, and stopped with FLW-0099, so the release's sign-off steps, the gate-level
comparison and the views did not run. Commit 1020f87 gives the touch-up up to two more passes
for drivers that the first reroute puts over their limits. The checkout was moved to 1020f87,
whose flow inputs differ from aaab74e's only in ``flow/size.tcl``; ``doc/interface.rst``, which
the floorplan reads for the pin order, differs in other sections, and the floorplan stage ran
again and wrote a database equal byte for byte to the first (SHA-256 ``9f1d6d6e...``), so no
later stage ran again. There ``make final VARIANT=base`` ran the base's touch-up and GDS, and the
revision's chain, still inside the release run, reached its touch-up after the move and ran it on
1020f87 as well. The base's sign-off run and own checks then ran on 1020f87, the revision's own
checks by hand, and beside the base's sign-off run the gate-level LLR comparison of the two final
netlists. From 22:25 UTC the checkout was moved to ba18741, whose changes after 1020f87 are in the
README, the pending list and the run records only, so no stage ran again; there, in the same build
folder, the revision's sign-off run with its own checks ran, and beside it the views of both
revisions with the check of their constraints.

Figures below were read from the build folders (``build/VARIANT/STAGE/timing.txt``,
``route.txt``, ``eco.txt``, ``size.txt``, ``time.txt``), from the sign-off reports and from the
memory traces.

Stages
------

Slow corner, WNS / TNS (ns) / endpoints within 0.2 ns of setup.

.. list-table::
   :header-rows: 1

   * - stage
     - base: release 1.1 (s25)
     - base: s26
     - 64QAM: release 1.1 (q09)
     - 64QAM: q10
   * - synthesis: cells without buffers, flip-flops
     - 80,197, 7,039
     - 78,748, 7,039
     - 83,070, 7,180
     - 84,714, 7,179
   * - placed
     - -0.097 / -0.10 / 137
     - -0.035 / -0.07 / 146
     - +0.050 / 0 / 268
     - +0.015 / 0 / 168
   * - after the tree
     - -0.160 / -0.16 / 135
     - +0.009 / 0 / 188
     - +0.088 / 0 / 199
     - -0.016 / -0.02 / 173
   * - global route, before / after repair
     - -0.860 / -0.367 (TNS -3.23, 279 near)
     - -0.742 / -0.698 (TNS -4.12, 385 near)
     - -0.654 / -0.367 (TNS -3.59, 461 near)
     - -0.647 / -0.273 (TNS -3.22, 361 near)
   * - routed, before the ECO
     - +0.139 / 0 / 3
     - **-0.086 / -0.20 / 27**
     - +0.061 / 0 / 5
     - **+0.028 / 0 / 6**
   * - antenna nets after the detailed route
     - 57
     - 45
     - 53
     - 51
   * - hold routed, slow / fast
     - -0.030 / -0.038
     - -0.069 / -0.228
     - -0.023 / -0.144
     - -0.056 / -0.306
   * - after the ECO (round kept)
     - +0.140 / 0 / 6 (round 1)
     - +0.066 / 0 / 24 (round 1)
     - +0.027 / 0 / 39 (round 1)
     - +0.064 / 0 / 6 (round 2)
   * - after the touch-up (final database)
     - +0.143 / 0 / 5
     - +0.063 / 0 / 23
     - +0.024 / 0 / 38
     - +0.064 / 0 / 6
   * - hold final, slow / fast
     - +0.112 / +0.051
     - +0.045 / +0.023
     - +0.088 / +0.052
     - +0.094 / +0.040
   * - sign-off setup, func, slow
     - +0.143
     - +0.063
     - +0.024
     - not run

Both global routes had 0 overflow, and every detailed route 0 router violations.

Stage times (wall-clock seconds; both chains side by side at seven threads each up to the
revision's touch-up):

.. list-table::
   :header-rows: 1

   * - stage
     - s25
     - s26
     - q09
     - q10
   * - synthesis
     - 151
     - 145
     - 164
     - 149
   * - placement
     - 1,070
     - 982
     - 1,000
     - 1,175
   * - clock tree
     - 417
     - 436
     - 461
     - 476
   * - routing
     - 3,262
     - 4,385
     - 3,445
     - 4,680
   * - ECO
     - 3,186
     - 3,882
     - 3,411
     - 6,850 (two rounds)
   * - electrical touch-up
     - 1,152
     - 1,434 (aaab74e, stopped on FLW-0099), 3,415 (1020f87, two passes)
     - 2,505
     - 3,709 (1020f87, two passes)
   * - GDS
     - 53
     - 73
     - 60
     - 73

The release run itself took 17,325 s (exit status 2, from the base's layout step). Its peak of
the resident memory of the whole tree was 16.9 GiB (one touch-up session 10.6 GiB); the base's
touch-up on 1020f87 peaked at 10.9 GiB.

The routed and the final paths
------------------------------

The worst paths at slow after the detailed route are those of the earlier releases, in the MAC
lanes:

.. list-table::
   :header-rows: 1

   * - run
     - startpoint
     - endpoint
     - slack (ns)
   * - s26 routed
     - ``u_sequencer.array_broadcast_select[29]``
     - ``u_mac_array.lane[1].u_lane.b_im_digits_ri[3]``
     - -0.09
   * - s26 routed
     - ``u_mac_array.lane[1].u_lane.b_im_digits[14]``
     - ``u_mac_array.lane[1].u_lane.p_ii[27]``
     - -0.06
   * - s26 routed
     - ``u_mac_array.lane[2].u_lane.a_re[13]``
     - ``u_mac_array.lane[2].u_lane.p_rr[26]``
     - -0.05
   * - s26 after the ECO
     - ``u_mac_array.lane[2].u_lane.a_re[13]``
     - ``u_mac_array.lane[2].u_lane.p_rr[26]``
     - +0.07
   * - q10 routed
     - ``u_mac_array.lane[3].u_lane.init_held[17]``
     - ``u_mac_array.lane[3].u_lane.init_im[35]``
     - +0.03
   * - q10 after the ECO
     - ``u_mac_array.lane[3].u_lane.init_held[0]``
     - ``u_mac_array.lane[3].u_lane.init_re[36]``
     - +0.06

None of them runs through the logic that 5ec0761 changed (the slot-constant shifts of the
sequencer). The base's global route after repair read -0.698 ns against -0.367 ns in s25, and
its routed WNS -0.086 ns against +0.139 ns, on the same cones: a new netlist moves them as much
as the router's variation between runs did (`s25_release.rst`). The margin stays pending with
these figures.

The touch-up
------------

.. list-table::
   :header-rows: 1

   * - after
     - base s26
     - 64QAM q10
   * - the ECO: setup / hold slow / hold fast (ns), drivers over a limit with 3% margin
     - +0.066 / +0.054 / +0.025, 5
     - +0.064 / +0.094 / +0.050, 5, and 5 register clock pins over 140 ps at typical
   * - first pass
     - 5 buf_1 to buf_2; place40420 then over its limit on the extraction
     - 5 drivers one size up and 5 clock buffers; one driver left
   * - second pass (1020f87)
     - place40420 buf_1 to buf_2
     - one driver one size up
   * - final: setup (near) / hold slow / hold fast (ns), left over
     - +0.063 (23) / +0.045 / +0.023, none
     - +0.064 (6) / +0.094 / +0.040, none

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base s26
     - 64QAM q10
   * - scan shift
     - pass, 8 chains (7 of 976 or 977 on clk_jd, 205 on clk_ring)
     - pass, 8 chains (7 of 995 or 996, 208)
   * - four-state run
     - netlist pass (2,020 cycles, 0 unknown samples); RTL does not elaborate (pending)
     - the same
   * - utilization
     - final netlist 50.14% (fail, pending)
     - start 52.53%, final 52.74% (pass)
   * - pins, macros
     - pin order pass (141 pins)
     - pass against the base's final database (143 pins, 10 macros)
   * - SRAM-net antennas, strict deck
     - pass, 10 markers on 2 gates, none over 220 (ratio 200.4 at most)
     - pass, 40 markers on 8 gates, none over 220 (ratio 217.8 at most)
   * - clock budget, slow
     - clk_jd insertion 2.100 ns, skew 0.412 ns (fail), SRAM advance 0.510 to 0.628 ns; clk_ring
       skew 0.320 ns (fail)
     - clk_jd insertion 2.505 ns (fail), skew 0.679 ns (fail), SRAM advance 0.487 to 0.572 ns;
       clk_ring insertion 1.013 ns (fail)
   * - clock budget, fast
     - clk_jd skew 0.249 ns, clk_ring 0.196 ns (fail)
     - clk_jd insertion 1.340 ns against 1.200 (fail), skew 0.525 ns (fail)

The revision's own checks ran first by hand (``make check-utilization-start check-utilization
check-pins check-macros clock-budget four-state scan-shift VARIANT=qam64``) beside the base's
sign-off run, and then all of them, the strict SRAM antenna deck with them, inside ``make signoff
VARIANT=qam64`` beside its sign-off command, with the same figures.

Function and numerics
---------------------

On the RTL of 5ec0761 and the commits after it up to 1020f87:

- ``python3 model/test_model.py``: 544 checks pass, among them 96 random channels of the
  accuracy section's cases at E >= 8 (worst error of x -27.9 dB); ``--fault bound-formats``
  fails 39. The revision's copy: 1,197 pass and 6 fail (random 64QAM seeds 301 and 305, review
  row M8).
- The locked bench against the regenerated cases passes (``make bench``: 15 of 15, 62,560
  cycles), and a copy of the RTL with the earlier formats fails all 11 runs. ``make qam64-bench``
  passes (16 of 16).
- ``make regression-compare``: 11 of 11 runs, 71,418 words equal. ``make seq-equiv``: PASS in
  286 s, 10,579 of 10,579 equivalences, with the shared MAC lane and sequencer cut.
- ``make mutants``: survivors 12, 19, 29, 90, 91, 98 and 111 (90.0% of all, 80.0% of control);
  ``make mutant-proofs``: 17 of 17.
- CI (``.ci/run`` on a clean clone of e509e80 with an empty home folder, at the lowest
  priority beside the two layouts): passed in 11 min 20 s.

Sign-off of the base
--------------------

``make signoff VARIANT=base BASE_READY=1 THREADS=8 SIGNOFF_ARGS=--record`` on 1020f87, 19:56 to
21:28 UTC (5,522 s, exit status 2 from the own checks beside it at two threads; DRC took 5,495 s
of the sign-off command's run), gave::

    SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.062917 ns (func, slow; ``u_mac_array.lane[2].u_lane.a_re[13]_reg`` to ``p_rr[26]``),
+1.986 ns typical and +2.790 ns fast, hold +0.045 / +0.041 / +0.023 ns (all at
``u_loader.write_data_high[7]_reg`` to ``u_mf1.u_macro/A_DIN[7]``), DRC 0 of 862 rules, LVS 11 of
11, IR 0.20% (2.44 mV, VDD) and 0.13% (VSS), 118.02 mW at typical on the workload (clock
43.26 mW, macros 12.43 mW), 78,746 cells (at most 94,500), coverage 99.79% of lines and 99.68% of
branches, mutants 90% of all and 80% of control, ``rtl`` 7 of 7 (51 of 51 outputs, 6,337 of
7,019 next states proved, 0 differences in 64 random runs of 20,000 cycles), ``gatesim`` 22 of
22, 2,738 excepted endpoints of 31,656. Its ``--record`` renewed the ``jd-base`` rows of
``runs/signoff.csv``. The tree of that run with its own checks peaked at 25.4 GiB (the sign-off
command itself 8.3 GiB), with the gate-level comparison (three jobs) beside it.

Sign-off of the revision
------------------------

``make signoff VARIANT=qam64 BASE_READY=1 THREADS=12 SIGNOFF_ARGS=--record`` on ba18741, 22:25 to
23:51 UTC (5,140 s, exit status 2 from the own checks beside it at two threads, which fail on the
clock budget and the four-state run of the RTL; DRC took 5,113 s of the sign-off command's run),
gave::

    SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.064234 ns (func, slow; ``u_mac_array.lane[3].u_lane.init_held[0]_reg`` to
``init_re[36]``), +1.935 ns typical and +2.762 ns fast, hold +0.094 ns slow (``u_loader.write_data_high[7]_reg``
to ``u_mf1.u_macro/A_DIN[7]``), +0.080 ns typical and +0.040 ns fast (``u_mac_array.lane[2].u_lane.a_re[13]_reg``
to the scan input of ``u_sequencer.operand_stage[133]``), DRC 0 of 862 rules, LVS 11 of 11, IR
0.13% (1.53 mV, VDD) and 0.20% (2.44 mV, VSS), 117.63 mW at typical on the workload (clock
43.88 mW, macros 12.42 mW), 84,712 cells (at most 94,500), coverage 99.87% of lines and 99.79%
of branches, mutants 90% of all and 80% of control (survivors 12, 19, 29, 90, 91, 98 and 110, the
revision's numbering of the base's 111), ``rtl`` 7 of 7 (51 of 51 outputs, 6,453 of
7,154 next states proved, 0 differences in 64 random runs of 20,000 cycles), ``gatesim`` 24 of
24, ``frozen`` 3 of 3 against the base (pins, pin order and outline unchanged), 2,748 excepted endpoints of
32,260. Its ``--record`` renewed the ``jd-qam64`` rows of ``runs/signoff.csv``. The tree of that run
with its own checks peaked at 28.6 GiB (the sign-off command itself 9.6 GiB), with the views'
sessions beside it.

Gate-level comparison and views
-------------------------------

``scripts/regression_compare.sh -j 3 -e 1 -o build/compare/gates -R build/base/final/jd_top.v -S
build/qam64/final/jd_top.v -s build/qam64/src`` (the command of ``make release-compare`` with three
jobs in place of two) ran on 1020f87 beside the base's sign-off run, 20:20 to 21:28 UTC (4,106 s,
5.6 GiB): the base's bench on the base's final netlist and the revision's bench with the 64QAM
enable clear on the revision's final netlist, both in Verilator with cell models that
``scripts/regression_cells.py`` writes from the functions of the kit's typical Liberty (no
delays), gave equal LLR words in every run::

    regression-compare: PASS, 11 of 11 runs, 71418 words compared

``make views`` and ``make check-handoff-sdc`` ran for the base (22:26 to 22:40 UTC) and the
revision (22:40 to 23:06 UTC) on ba18741, one corner a session: GDS, abstract LEF, netlist, and
for each of the slow, typical and fast corners a SPEF, a Liberty model and an SDC of each mode.
Both checks passed (``hand-off SDC: PASS, 6 files, largest difference 0.0005 ns, tolerance
0.005 ns``). The models carry each corner's own delays: the revision's ``llr_valid`` output at
its smallest load is 2.425 ns after the clock in the slow model, 1.567 ns in the typical and
1.088 ns in the fast one.

Not done
--------

- The timing margin is missed by both revisions (pending).

