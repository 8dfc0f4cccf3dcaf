Runs s15 and q03: both revisions from one make release
======================================================

``make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record`` started on a clean checkout of commit
1e60af2 with an empty ``build/``. It built the base's grid database, then ran the base chain
(s15) and the 64QAM chain (q03) side by side to GDS, seven threads each, on the 15 cores of the
machine. The base chain stopped in its electrical touch-up (``flow/size.tcl`` line 62: the
capacitance report prints ``u_loader.slot_tag[5]_reg`` without the escapes that the database
keeps in the name, and the lookup returned NULL), so make did not start the sign-off runs. We
fixed the lookup (b586650), let the touch-up take a scan flip-flop to its stronger twin
(995c2fe; the two registers of ``u_loader.slot_tag`` are sg13g2_sdfrbpq_1 at 0.30 pF, and
synthesis keeps scan cells out only because scan comes at placement), and pulled both commits
into the checkout while the 64QAM chain was in its ECO. ``make final VARIANT=base`` then ran the
base's touch-up and GDS again, the 64QAM chain ran its touch-up with the fixed script, and a
second ``make release`` on commit 995c2fe found every stage up to GDS current and ran both
sign-off runs with their own checks. The second call also rewrote the 64QAM source copy with the
patches of 995c2fe, whose RTL is the same as at 1e60af2 and whose bench adds the case
``qam64_single`` to the ``qam64`` run (0952ff1). Stage stamps of synthesis to the ECO held their
input checksums, so the layouts of both revisions are those of commit 1e60af2 up to the ECO.

The RTL is that of commit 564983f for both revisions: the sequencer's column through a
function, so that the four-state run of the RTL compiles again. Synthesis of it gives a
different netlist from s14's, so these are new layouts, not reruns.

Stages
------

Times are wall-clock seconds of each stage with both chains sharing the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - base s15 (s)
     - WNS / TNS base (ns)
     - 64QAM q03 (s)
     - WNS / TNS 64QAM (ns)
   * - synthesis
     - 182
     - 76,226 cells without buffers, 6,537 flip-flops
     - 200
     - 83,340 cells without buffers (+9.3%), 6,678 flip-flops
   * - floorplan, grid
     - 28, 6
     -
     - 46 (start on the base's grid)
     -
   * - placement
     - 1,574
     - -0.184 / -0.65
     - 1,513
     - -0.163 / -0.37
   * - clock tree
     - 562
     - -0.154 / -0.50
     - 639
     - -0.172 / -0.38
   * - global route before / after repair
     - 1,218 of the routing stage
     - -0.818 / -112.2, then -0.511 / -9.6
     - 1,668 of the routing stage
     - -0.788 / -134.4, then -0.345 / -7.8
   * - detailed route, write, extraction
     - 3,136 + 194 + 148 (stage 4,733)
     - -0.203 / -0.20, 50 antenna nets, 0 router violations
     - 3,227 + 159 + 132 (stage 5,219)
     - -0.227 / -0.91, 33 antenna nets, 0 router violations
   * - ECO
     - 4,469
     - +0.027 / 0
     - 4,917
     - +0.022 / 0
   * - electrical touch-up
     - 1,304 (the failed first start took 81 s)
     - +0.027 / 0
     - 1,429
     - +0.024 / 0
   * - GDS
     - 71
     -
     - 75
     -

Stage time to GDS: 12,929 s for the base (3.6 hours; s14 took 13,958 s at ten threads on a
shared machine) and 14,038 s for the revision. Both global routes had 0 overflow before and after
repair. The revision's trial route on its placed database had 0 overflow as well; its congestion
map is ``runs/pictures/q03_congestion.png``. The corridor by the ``ce_`` and ``llr_`` pins is full
on its fullest layer over most of its width, with the densest patch in its eastern half some 150
to 450 um north of the pins, as in q02.

The ECO
-------

Since d952524 the diodes that the routed database lacks go in ahead of the first round's repair,
and each further antenna pass adds the ratio margin once more.

.. list-table::
   :header-rows: 1

   * - step
     - base (s)
     - 64QAM (s)
   * - diodes before round 1
     - 120 on 50 nets
     - 68 on 33 nets
   * - round 1: repair, reroute
     - 224, 924 (4,431 nets)
     - 214, 986 (4,770 nets)
   * - round 1: antenna nets after the reroute, passes
     - 8, then 1; passes of 814 and 821
     - 9, then 1; passes of 904 and 907
   * - round 1: extraction
     - 271
     - 284
   * - round 2: repair, reroute, extraction
     - 171, 818 (143 nets, no antenna pass), 307
     - 208, 952 (576 nets, no antenna pass), 349

In s14 the first reroute left 48 antenna nets and took three passes, and the second round one
more: six detailed routes of diodes and reroutes in all. Here each chain needed four. One net in
each chain was still over its ratio after the first pass (in the base a ``load_slew`` buffer's
input on Metal3 and Metal4); the second pass, at twice the margin, cleared it.

.. list-table::
   :header-rows: 1

   * - after
     - base setup / hold slow / hold fast (ns), capacitance misses
     - 64QAM setup / hold slow / hold fast (ns), capacitance misses
   * - routing
     - -0.203 / -0.005 / +0.006, 11
     - -0.227 / -0.010 / +0.002, 5
   * - ECO round 1
     - +0.027 / +0.069 / +0.025, 8
     - -0.071 / +0.109 / +0.049, 2
   * - ECO round 2
     - +0.027 / +0.092 / +0.052, 8
     - +0.022 / +0.115 / +0.060, 2
   * - touch-up (kept round 1 for the base, round 2 for the revision)
     - +0.027 / +0.068 / +0.022, 0 (8 drivers resized)
     - +0.024 / +0.113 / +0.060, 0 (2 drivers resized)

The base kept round 1, since round 2 did not improve setup. Useful skew put 123 buffers in front
of 48 register clock pins of the base in round 1 and one more in round 2; in the revision 28 at 23
registers and 8 at 7. Clock trim gave 4 and 8 registers a buffer of their own.

The routed pictures are ``runs/pictures/s15_routed.png`` and ``runs/pictures/q03_routed.png``
(``save_image`` in ``flow/final.tcl``).

Sign-off of the base (s15)
--------------------------

The first sign-off run of the base, in the second ``make release``, failed ``electrical`` on one
pin (``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place51922/X 300.8 fF (at most
300)``): the touch-up had read that buf_1 below its limit on the flow's extraction. We stopped
that run. Commit 28bad72 makes the touch-up search drivers with 3% more wire capacitance than
sign-off's factor. A clean checkout of 28bad72 with a copy of the base's build folder then ran
``make signoff VARIANT=base THREADS=7 SIGNOFF_ARGS=--record``: the stamps of synthesis to the
ECO held, the touch-up (1,286 s) took nine drivers up a size (the eight of the first touch-up
and ``place51922``), GDS (63 s), and the sign-off command with the own checks beside it.

::

    SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the ``jd-base`` row of ``runs/signoff.csv`` in place of s14's. DRC took 4,111 s.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup slack, func, slow / typical / fast
     - +0.027 / +1.998 / +2.802 ns
   * - setup slack, shift, slow
     - +3.197 ns
   * - hold slack, func, slow / typical / fast
     - +0.068 / +0.052 / +0.022 ns
   * - electrical, DRC, LVS, antenna, routing, grid
     - 19 of 19, 3 of 3 (0 violations), 11 of 11, pass, pass, pass
   * - power at typical, workload
     - 109.24 mW (clock 39.49 mW, macros 12.43 mW)
   * - static IR drop at the 672 feed points a net
     - 0.22% (2.62 mV) on the worse net
   * - bench, coverage, mutants
     - 15 of 15 runs, slot 62,560 cycles; 99.87% lines, 99.55% branches; 96.7% of all and
       75.0% of control mutants
   * - check against the RTL, gate-level simulation
     - 7 of 7 (771 of 21,737 compare points on 20,000 random cycles); 22 of 22

The mutant check left six survivors: 28 (``clear_scaled``), 90 (``input_diagonal``), 92 and 94
(``p_stream_pattern``), 99 (``hold_writing``) and 109 (``mf0_enable``). All are cases of ``make
mutant-proofs``; every one but 90 is proved.

Own checks of the base: ``scan_shift: PASS, 8 chains`` (7 of 904 or 905 flip-flops on
``clk_jd``, 1 of 205 on ``clk_ring``), ``check_utilization: PASS, netlist 48.57%``,
``check_pins: PASS``, the four-state runs of the RTL and the final netlist pass (2,020 cycles, 0
unknown samples), ``sram-antennas: PASS, 0 markers on 0 gates`` (KLayout 2,510 s). ``make
clock-budget`` fails on the register skew: 0.367 ns at slow against 0.25 and 0.234 ns at fast
against 0.15 (insertion 1.713 to 2.079 ns, SRAM advances 0.471 to 0.585 ns at slow; 48 registers
delayed on purpose, latest 2.331 ns), so ``make signoff`` ended with exit status 2 after
5,483 s.

Sign-off of the 64QAM revision (q03)
------------------------------------

The second ``make release`` ran ``signoff run signoff/jd_qam64.toml -D variant=qam64 -j 7
--record`` on commit 995c2fe beside the revision's own checks. Its last line:

::

    SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the ``jd-qam64`` row of ``runs/signoff.csv``. DRC took 4,839 s, the longest check.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup slack, func, slow / typical / fast
     - +0.028 / +2.034 / +2.831 ns
   * - setup slack, shift, slow
     - +3.492 ns
   * - hold slack, func, slow / typical / fast
     - +0.113 / +0.102 / +0.060 ns
   * - electrical, DRC, LVS, antenna, routing, grid
     - 19 of 19, 3 of 3 (0 violations), 11 of 11, pass, pass, pass
   * - power at typical, workload
     - 107.89 mW (clock 39.26 mW, macros 12.42 mW)
   * - static IR drop at the 672 feed points a net
     - 0.22% (2.67 mV) on the worse net
   * - bench, coverage, mutants
     - 16 of 16 runs, slot 62,560 cycles; 99.87% lines, 99.56% branches; 96.7% of all and
       80.0% of control mutants
   * - check against the RTL, gate-level simulation
     - 7 of 7 (786 of 22,155 compare points on 20,000 random cycles); 24 of 24
   * - frozen pins, pin order and outline against the base's grid database
     - 3 of 3

The mutant check left five survivors: 29 (``clear_scaled``), 90 (``input_diagonal``), 92
(``p_stream_pattern`` never reset), 99 (``hold_writing`` never reset) and 109 (``mf0_enable``
stuck at 1), all cases of ``make mutant-proofs VARIANT=qam64`` (90 undecided at the outputs, the
rest proved). The survivor 15 of the run on the bench without ``qam64_single`` (commit 8e385ae)
is caught in this run, whose bench holds the case.

Own checks of the revision: ``scan_shift: PASS, 8 chains`` (7 of 924 or 925 flip-flops on
``clk_jd``, 1 of 208 on ``clk_ring``), ``check_utilization: PASS, netlist 51.28%`` on the final
database and 50.99% at the start, ``check_pins: PASS`` and ``check_macros_frozen: PASS`` against
the base's final database, the four-state runs of the revision's RTL and of its final netlist
pass (2,020 cycles, 0 unknown samples), ``sram-antennas: PASS, 10 markers on 2 gates, 0 gates
over`` (ratio 200.8). ``make clock-budget`` fails: register skew 0.352 ns at slow against 0.25,
and the clocks of u_fb1, u_fb2 and u_piv 0.655 to 0.670 ns ahead of the register mean against
0.65 (``signoff/pending``, clock_skew). ``make release`` therefore ended with exit status 2,
together with the base's stopped sign-off.

Worst paths by the output pins
------------------------------

On the final database of q03 with the flow's extraction, the tightest endpoints in the demapper
are ``metric_amplitude[7]`` (+0.21 ns), ``metric_sign[13]`` (+0.23 ns) and ``metric_sign[15]``
and ``metric_amplitude[15]`` (+0.29 ns); the ``llr_data`` outputs keep 3.49 ns or more against
their port budget. The worst paths of the block are elsewhere: the sequencer's write data to the
banks and its step register, as routed.

