Runs s17 to s19: a fourth attempt at the clock budget
=====================================================

Release 1.0 (run s16) is signed off, but its own clock-budget check fails: register skew
0.367 ns at the slow corner against 0.25 ns, 0.234 ns at fast against 0.15 ns. Runs s17 and s18
tried a fourth set of changes to the clock tree and the ECO, and s19 the first of them alone, to
routing. Neither s17 nor s18 reached sign-off at its setup slack, and commit 3cbea3e took the
flow back to that of release 1.0. This record gives the diagnosis, the changes, the figures at
each stage and why they were not kept.

Where the skew of s16 came from
-------------------------------

Leaf latencies of s16 at the slow corner were read twice with an OpenROAD query that is not kept
in the repository: on the tree stage's database with the placement estimate, and on the
final database with the flow's extraction. Grouped by the clock net that drives the registers
(1,050 leaves found in both):

- The routed latency was 0.026 ns later than the estimate on the mean (median 0.019 ns, 5% to
  95%: -0.020 to +0.073 ns). The largest growth outside one group was 0.106 ns.
- That group is the seven leaves of region 0 in the pin channel between ``u_mf0`` and
  ``u_mf1`` (``clknet_leaf_33`` to ``39_clk_jd_region_0_out``, 44 registers of the sequencer's
  matched-filter data and write data): +0.235 to +0.267 ns, from about 1.82 ns to 2.047 to
  2.079 ns, the latest registers of the design.
- Their level-3 buffer stands at (226.6, 597.2) um, north of ``u_mf1`` (y 332.6 to 552.4 um).
  The SRAM blocks Metal1 to Metal4, and Metal5, the highest signal layer, runs east-west, so no
  wire crosses the macro from north to south: the router went round its east end, about 950 um
  further than the estimate.
- Without those seven leaves the final s16 spans 1.713 to 1.953 ns at slow (0.240 ns) and 0.774
  to 0.900 ns at fast (0.126 ns). The early end were leaves of the cloned array gate
  ``u_cell_2`` that the tree stage left within its tolerance of 0.07 ns, the late end two leaves
  behind balance buffers at 1.953 and 1.946 ns, just under the ECO's trim threshold of 0.15 ns
  after the mean (1.952 ns).

The changes
-----------

- Commit 3cccb0e (tree stage): the free registers in a channel between two macros stacked one
  above the other form a region of their own, whose buffer stands 40 um beyond the channel's
  open end, so that every wire of the branch runs along the channel. The tree stage found 102
  registers in the west channel (buffer at (736, 282) um) and 36 in the east channel (buffer at
  (1690, 282) um). The leaf tolerance went from 0.07 to 0.05 ns, and the ECO's clock trim
  threshold from 0.15 to 0.10 ns after the mean.
- Commit 4ada8b6 (tree stage): after the leaf buffers are legalised the leaves are measured once
  more, and a leaf still early by more than the tolerance gets more buffers. A trial that also
  took buffers out of late leaves did not settle in three rounds (the range went from 1.557 to
  1.862 ns, to 1.667 to 1.974 ns, to 1.581 to 1.909 ns) and was not committed.
- Commit 914e468 (ECO, run s18 only): before the first repair every branch (clock gate or region
  buffer) and every leaf is measured on the routed extraction against the register mean; a
  branch or leaf early by more than 0.08 ns gets buffers, and a late leaf loses balance buffers
  in front of it, each counted as 0.125 ns.

What ran
--------

- s17: ``make signoff VARIANT=base THREADS=14 SIGNOFF_ARGS=--record`` on a clean checkout of
  3cccb0e with an empty build folder, from 01:21 UTC. Its synthesis and placement are equal
  byte for byte to those of s16 (netlist and placed database), at 14 threads against 7. The run
  was stopped when routing began, the checkout moved to 4ada8b6, and the same command went on
  from the tree stage at 01:55; the stages before it were not run again, since their inputs
  were unchanged. From 03:11 the run shared the machine with s18 at a lower priority.
- s18: a second clean checkout of 914e468 whose build folder held copies of s17's stages up to
  routing (the inputs of those stages are equal in both commits), and the same command, from
  03:10: it began with the ECO. It was stopped during the touch-up at 04:12, after its ECO
  figures below.

Stage times of s17 (``build/base/STAGE/time.txt``): synthesis 134 s, floorplan 20 s, power grid
4 s, placement 1,106 s, tree 509 s, routing 2,217 s, ECO 2,436 s, touch-up 794 s, GDS 57 s.
The ECO of s18 took 3,478 s beside s17's ECO, touch-up and sign-off.

Figures
-------

Register latency of ``clk_jd`` at slow (min to max, skew), from the tree stage's timing report
and from ``scripts/clock_budget.tcl`` on the routed databases with their extraction. Setup
slack at slow with the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - s16 (release 1.0)
     - s17
     - s18
   * - tree, first pass only (3cccb0e)
     - 1.669 to 1.988 ns, 0.319 ns; setup -0.154 ns
     - 1.676 to 1.984 ns, 0.308 ns; setup -0.205 ns
     -
   * - tree, with the second leaf pass (4ada8b6)
     -
     - 1.718 to 1.984 ns, 0.266 ns (fast 0.111 ns); setup -0.205 ns
     - (s17's)
   * - routed
     - setup -0.203 ns
     - 1.672 to 1.952 ns, 0.280 ns (fast 0.165 ns); setup -0.044 ns, hold -0.086 ns slow
     - (s17's)
   * - after the ECO
     - setup +0.027 ns
     - 1.674 to 1.963 ns, 0.289 ns (fast 0.169 ns); setup -0.060 ns, hold +0.008 ns fast
     - 1.639 to 1.940 ns, 0.301 ns (fast 0.149 ns); setup -0.201 ns, hold +0.008 ns fast
   * - final (touch-up)
     - 1.713 to 2.079 ns, 0.367 ns (fast 0.234 ns); setup +0.027 ns
     - setup -0.063 ns, hold +0.065 ns slow, +0.019 ns fast
     - not run

What the figures show:

- The channel's own regions work as meant: on the routed s17 the 102 registers of the west
  channel arrive at 1.707 to 1.750 ns, against 2.047 to 2.079 ns for the same registers in s16.
- The second leaf pass raised the earliest leaf of the tree stage from 1.676 to 1.718 ns.
- On the routed s17 the late end are 146 of the 193 leaves behind balance buffers (804
  registers) at 1.88 to 1.95 ns, and the early end the 728 registers of the bias gate at
  1.672 to 1.725 ns, a branch that the placement estimate had at the target. The ECO's trim at
  0.10 ns gave 423 of 451 late registers a buffer of their own, and the latest register still
  moved from 1.952 to 1.963 ns.
- s17's worst setup path after the ECO runs from ``u_mac_array.lane[1].u_lane.b_im[0]_reg``,
  clocked at 1.99 ns, to ``lane[1].u_lane.p_ii[24]_reg``, clocked at 1.72 ns: 0.27 ns of the
  skew is in the path, and the ECO's repairs did not recover it (-0.060 ns; s16 +0.027 ns).
- In s18 the routed balance put one buffer in front of the bias gate and one in front of the east
  channel's region (both 0.11 ns early), 28 buffers in front of early leaves, and took 142
  balance buffers out of late leaves. A balance buffer that made its leaf late took more than one
  step once routed: ``u_rsqrt.stage1_valid_reg`` hung behind ``clock_balance_169`` at 1.883 ns in
  s17 and arrived at 1.644 ns without it, 0.24 ns earlier. The early end moved to 1.639 ns,
  the skew to 0.301 ns, and setup to -0.201 ns.

Sign-off of s17
---------------

The sign-off command of s17 (``signoff run signoff/jd.toml -D variant=base -j 14 --record``)
failed two checks that release 1.0 passes:

::

    FAIL  electrical   13 of 19 items passed, 306 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_jd_region_9_out/X 16 (at most 8)
    FAIL  slack        38 of 39 items passed, 310 s
            fail setup/func/slow_1p08V_125C: -0.063221 ns (at least 0), u_mac_array.lane[1].u_lane.b_im[0]_reg/Q
            to u_mac_array.lane[1].u_lane.p_ii[24]_reg/D; 2 of 13571 endpoints miss, by 0.103 ns in all

(the same fanout line at the other five corners and modes). The tree builder split the west
channel's region, 102 registers in a strip 100 um high, into 16 branches below its root buffer,
over the kit's fanout limit of 8; the tree stage checks that limit only through the leaf cluster
size, and no later stage mended it. Of the other checks,
lock, design, bench, placement, size, structure, antenna, coverage, grid, crossings, macros,
equiv, parasitics, corners, mutants, constrained, clocks, exceptions, sdc, power, routing,
gatesim, ir, lvs, rtl and drc (3 of 3, 4,455 s) passed, and the verdict was
``SIGNOFF FAIL jd-base (not signed off): 27 passed; failed: slack, electrical; not applicable:
frozen, rebuilt, levels, faults, record``, with exit status 2. Its own checks: power sources, four-state, scan
shift (8 chains), utilization (48.87%), pins and the strict SRAM antenna deck (12 markers on 2
gates, none over a ratio of 220) pass, and the clock budget fails at 0.291 ns at slow (1.672 to
1.962 ns) and 0.169 ns at fast. The ``--record`` row that the command wrote to ``runs/signoff.csv``
of that checkout was not taken over: the row of release 1.0 stays.

Run s19: the pin-channel regions alone, to routing
--------------------------------------------------

To see what the channel regions give without the other changes, the tree stage of 3cccb0e
(``flow/cts.tcl`` only; leaf tolerance 0.07 ns and the rest of the flow as in release 1.0) ran
with ``make route VARIANT=base THREADS=8`` on a checkout of 3cbea3e with that file changed, from
copies of s16's synthesis, floorplan, power grid and placement, beside the sign-off of s17 and a
CI run (tree 463 s, routing 3,258 s). It was not taken further than routing.

- Tree stage: 1.672 to 1.984 ns at slow (0.312 ns), 0.123 ns at fast; setup -0.205 ns.
- Routed, ``scripts/clock_budget.tcl`` with the routing stage's extraction: 1.677 to 1.946 ns at
  slow (0.268 ns), 0.753 to 0.919 ns at fast (0.166 ns); SRAM advances 0.483 to 0.586 ns; setup
  -0.186 ns (s16: -0.203 ns), hold -0.073 ns slow and -0.019 ns fast before the ECO.
- As in s17, the earliest registers are the bias gate's (``u_bias_sinr``, 1.677 ns) and the
  latest are behind the tree stage's balance buffers (``u_sequencer``, up to 1.946 ns).

So the channel regions alone leave 0.268 ns at slow before the ECO: the bias branch, which the
placement estimate has at the target, arrives about 0.11 ns before the register mean once
routed in s17 and s19 alike, and balance leaves arrive up to 0.16 ns after it.

Outcome
-------

The detour round ``u_mf1`` is gone with the channel regions, but the skew is not within its
limit in either run, and both end with negative setup slack, where release 1.0 has +0.027 ns.
Commit 3cbea3e therefore returns ``flow/cts.tcl``, ``flow/eco.tcl`` and ``flow/config.tcl`` to
their content at d2e350c, and release 1.0 (s16 and q04) stays the signed-off result. The pending
item ``clock_skew`` names this fourth attempt. What the runs point at for a next one: the pin
channel regions of 3cccb0e, split so that no tree net drives more than eight loads; the bias
branch's routed lateness taken into the tree stage's branch target; a balance buffer's own routed delay measured before it is taken out
(one step of 0.125 ns was wrong by a factor of two for the slow ones); and a balance that keeps
the setup slack of the paths through the moved registers, as the ECO's useful skew does.
