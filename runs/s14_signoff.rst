Run s14: the ECO with clock trim and useful skew
================================================

Run s14 starts from an empty ``build/`` on a clean checkout of commit 475e4d0 with
``make route VARIANT=base THREADS=10``, whose synthesis, floorplan, grid, placement, clock tree
and routing scripts are those of s13 (aa632b7). ``make signoff VARIANT=base THREADS=10
SIGNOFF_ARGS=--record`` then ran in the same folder on later commits, which change only the ECO
stage, its own checks and documents: the stage stamps of synthesis to routing held the same input
checksums, so those stages were not run again, and the ECO, GDS, sign-off command and own checks
ran on the later commit named below. Ten threads a stage, beside other runs on the machine.

Up to routing
-------------

The placed database is byte for byte that of s13. The clock tree gives the same figures; the
detailed route differs a little (22,728 against 22,649 violations after its first pass).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
   * - synthesis (76,564 cells without buffers, 6,537 flip-flops)
     - 184
     -
     -
     -
   * - floorplan, power grid
     - 31, 5
     -
     -
     -
   * - placement: global 416, repair_design 676, setup repair 413, detailed 122
     - 1,677
     - -0.519
     - -1.6
     - -0.636 / -0.264
   * - clock tree: tree 88, balance 165, macro clocks 74, repair_design 108, setup repair 450
     - 949
     - -0.679
     - -2.4
     - +0.067 / +0.051
   * - global route: pin access 302, route 155, repair 81 + 575, route again 243; before / after repair
     - 1,356
     - -0.850 / -0.625
     - -111.0 / -10.9
     - -0.255 / -0.380 before, +0.069 / -0.030 after
   * - detailed route (0 router violations, 41 antenna nets for the ECO, 363 diodes), write 173, extraction 165
     - 2,207 (stage 4,005)
     - -0.351
     - -1.5
     - -0.039 / +0.020

Routed, the worst paths are those of s13: ``u_sequencer.record_column[28]`` to
``bank_write_data[53]`` and ``[49]`` (-0.35 and -0.32 ns), a lane 1 initial value, and the lane
3 multiplier (-0.16 ns).

The ECO
-------

The first ``make signoff`` on the routed database ran the ECO of commit 3c9b98c. Its round 1
repeated what the later run below shows, and its round 2 stopped at its start with RSZ-0074 (a
two-pin net whose global route reached one pin) after 3,962 s. Commit 806d845 estimates the
nets that later rounds repair from placement. The second ``make signoff`` (commit 806d845 for
the ECO) ran the stage again from the routed database, with ten threads. Its make process was
stopped during the stage, so that the stage chain could gain the electrical touch-up (commit
6139dc3) without running the ECO again; the ECO's own process ran to its end, so the stage has no
``time.txt``, and its time is the sum of its steps, 5,906 s.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - what it did
   * - routed timing
     - 84
     - the routing stage's extraction: -0.351 ns, TNS -1.476 ns, hold -0.039 / +0.020 ns,
       10 drivers over their capacitance limit, 41 antenna nets
   * - round 1 repair
     - 186
     - 18 buffers for 18 capacitance and 5 fanout misses; clock trim of 5 registers (28 later
       than 1.954 ns); useful skew with 77 buffers at 50 registers; setup repair; 14 hold buffers
   * - round 1 reroute and antennas
     - 675 + 807 + 678 + 823
     - 4,333 nets rerouted with 0 violations; three antenna passes (48, 1 and 1 nets before them)
   * - round 1 extraction
     - 293
     - setup -0.128 ns (TNS -0.308 ns, ``record_column[28]`` to ``bank_address[33]``, a weak
       gate on a net that the reroute made longer), hold +0.080 / +0.027 ns, 5 capacitance misses
   * - round 2 repair
     - 170
     - 8 buffers for 8 capacitance and 7 fanout misses; no trim; useful skew with 23 buffers at
       20 registers; 5 hold buffers
   * - round 2 reroute and antennas
     - 986 + 854
     - 1,302 nets rerouted; one antenna pass (1 net before it)
   * - round 2 extraction
     - 349
     - setup +0.052 ns, TNS 0, hold +0.126 / +0.025 ns, 0 antenna nets, 0 router violations,
       6 drivers over their capacitance limit; round 2 kept

Electrical touch-up, GDS
------------------------

``make signoff`` on commit 584733c (the same ECO script as 806d845) found the ECO's database
up to date and ran the new stage (``flow/size.tcl``) in 1,128 s: the six buf_1 drivers over their
0.30 pF limit (``place51454``, ``place51477``, ``place51481``, ``place51484``, ``place51452``,
``place51482``) became sg13g2_buf_2, legalisation moved the cells beside them, 16 nets were
routed again (detailed route 694 s) with 0 antenna nets and 0 router violations, and the
extraction reads setup +0.054 ns, hold +0.128 / +0.027 ns, setup at fast +2.836 ns, and no
driver over its slew or capacitance limits. The final stage streamed the GDS in 73 s and
found every via layer and master of the database in it. ``runs/pictures/s14_routed.png`` is its
picture.

Sign-off command
----------------

Verdict: SIGNOFF PASS for ``jd-base``, at 11:52 after 4,814 s for its longest check (DRC). The
figures line of the run: bench_slot_cycles 62,560, synth_cells 159,604 (with buffers),
cell_area_um2 1,374,680, wire_length_um 5,730,020, power_mw 109.44, setup_slack_ns +0.054,
hold_slack_ns +0.027, timed_endpoints 29,356, 18 exceptions over 2,486 endpoints. Its row is in
``runs/signoff.csv``. ``make signoff`` itself ended with exit status 2, from the own checks below.

``signoff run signoff/jd.toml -D variant=base -j 10 --record`` (from ``make signoff``), with the
own checks beside it at two threads. Times are from the start of the run.

.. code-block:: text

   PASS  lock 2/2, design 14/14, bench 15/15 (55 s), size 2/2, structure 6/6, placement 3/3,
         antenna 1/1, coverage 3/3, crossings 7/7, grid 7/7, equiv 6/6 (395 s), macros 11/11,
         parasitics 3/3, electrical 19/19 (466 s), slack 39/39 (472 s), corners 12/12,
         exceptions 3/3, clocks 16/16, constrained 19/19, sdc 23/23 (765 s), power 4/4 (1,340 s),
         routing 6/6 (1,785 s), gatesim 22/22, mutants 2/2 (1,955 s), lvs 11/11 (2,012 s),
         ir 2/2 (2,221 s), rtl 7/7 (2,621 s)
   PASS  drc 3/3 (4,814 s), goals 2/2
   N/A   rebuilt (no view listed), frozen (nothing frozen in the base), levels (no hardened
         block), faults (none listed), record (14 figures written to runs/signoff.csv)
   SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   note: rtl: not a full proof: 774 of 21737 compare points rest on 20000 random cycles
   note: lvs: the kit's SRAMs are black boxes

Static IR drop at the 672 feed points a net: VDD 0.15% (1.81 mV), VSS 0.16% (1.96 mV), at the
total power of 0.109 W that the drop analysis used. The mutant check passed its bars
with seven survivors: 17, 28, 90, 92, 94, 99 and 108. ``make mutant-proofs`` on the present RTL
passed all 15 proofs (the survivors 17, 28, 92, 99 and 108 are the former 17, 31, 92, 101 and
111 of the RTL of 4e398b6); 90 is the undecided ``input_diagonal`` case, and 94 (bit 2 of the
``p_stream_pattern`` update when ``block`` is 0, stuck at 0) is new and has neither a proof nor a
killing test.

Own checks
----------

* ``four-state``: the final netlist passes (2,020 clk_jd cycles, a K = 1 slot, 44 LLR words, 0
  unknown samples). The RTL run fails: Icarus Verilog 13 does not elaborate
  ``bank_index[b][3:0]`` and ``inner_lane[l][3:0]`` (``rtl/jd_sequencer.v`` lines 1150, 1152 and
  1310), a variable index followed by a part-select of the packed two-dimensional arrays of commit
  4347e90. Make stopped the own checks there; the other five were run by hand on the same
  database (``make -k scan-shift check-utilization check-pins sram-antennas clock-budget``), and
  ``make signoff`` now runs all of them with ``-k``.
* ``scan-shift``: PASS, 8 chains (7 of 904 or 905 flops on clk_jd, 205 on clk_ring), 0
  mismatches, Verilator 165 s.
* ``check-utilization``: PASS, the netlist's 83,971 cells take 48.57% of the free area (58.12%
  with the 18,813 buffers that the flow added).
* ``check-pins``: PASS, 141 pins (85 south, 56 west) in the order of the interface specification.
* ``clock-budget``: FAIL at slow and fast on skew. Slow: insertion 1.641 to 1.996 ns (mean 1.802,
  within 2.2), skew 0.355 ns against 0.25, SRAM advance 0.472 to 0.631 ns (within 0.35 to 0.65),
  68 registers delayed on purpose by the ECO with the latest at 2.308 ns (allowed 2.8). The
  latest tree register is ``u_sequencer.mf0_data[19]`` behind its clock-trim buffer (1.996 ns),
  then the leaf ``clkbuf_leaf_36`` of region 0 (1.964 ns); the earliest are the bias gate's
  leaves (1.641 ns). Fast: insertion 0.738 to 0.982 ns, skew 0.244 ns against 0.15.
* ``sram-antennas``: the strict deck ran 34 minutes and failed on saving its report, because
  KLayout took the relative report path from the GDS's folder. Commit 5e98469 makes the paths
  absolute; the check was run again on the same GDS with four threads (``scripts/check_sram_antennas.sh
  -j 4 -t 90``, about 38 minutes): PASS, 8 markers on 2 gates, all Ant.b at a ratio of 200.1
  (Metal4 up to TopMetal2, gates at (793.53, 796.73) and (794.145, 794.84) um), which stands
  under the 220 that the check allows; no other marker.
