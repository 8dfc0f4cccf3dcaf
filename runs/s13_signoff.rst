Run s13: register names kept, one pin channel
=============================================

Run s13 is ``make signoff VARIANT=base THREADS=10 SIGNOFF_ARGS=--record`` from a clean
checkout of commit aa632b7: the RTL with packed register arrays (4347e90), synthesis that keeps
register names and merges no registers (0938260), rows only in the matched-filter pair's pin
channel, no channel step at placement, the clock tree stage of s11, and the ECO with two
rounds, three antenna passes and 15% capacitance margin. Ten threads a stage, beside other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
   * - synthesis (76,564 cells without buffers, 6,537 flip-flops)
     - 207
     -
     -
     -
   * - floorplan (16 channel rows), power grid
     - 27, 7
     -
     -
     -
   * - placement: global 501, repair_design 543, setup repair 315
     - 1,520
     - -0.519
     - -1.6
     - -0.636 / -0.264
   * - clock tree and repair
     - 648
     - -0.679
     - -2.4
     - +0.067 / +0.051
   * - global route (pin access 207, route 128, repair 559, route again 214), before / after repair
     - 1,162
     - -0.850 / -0.625
     - -111.0 / -10.9
     - -0.255 / -0.380 before, +0.069 / -0.030 after
   * - detailed route (0 router violations, 40 antenna nets left for the ECO, 363 diodes), write and extraction
     - 2,249 + 229 + 211 (stage 3,890)
     - -0.313
     - -1.1
     - -0.024 / +0.018

Placed, the run reads -0.519 ns over a handful of endpoints (s10: -0.326, TNS -1.0; s12:
-0.750, TNS -154). The worst paths are one multiplier of lane 3, from
``u_mac_array.lane[3].u_lane.b_re`` to ``p_ir[28:31]``, then ``u_sequencer.record_dest`` to
``u_rsqrt.stage1_seed`` (-0.10 ns placed, -0.21 ns after the tree).

The tree met its insertion budget for the first time in a whole run: at the slow corner the
latest register arrival is 1.946 ns (budget 2.2) and the SRAM clocks lead the register mean by
0.460 to 0.507 ns (0.35 to 0.65); the register skew is 0.301 ns against 0.25. At the fast
corner: 0.854 ns, skew 0.138 ns (0.15), advance 0.201 to 0.239 ns (0.10 to 0.40).

The first global route took 128 s with 10 extra iterations against overflow (s12
had not converged after 45 extra iterations). Hold at the fast corner after repair at global
route is -0.030 ns on two endpoints; the ECO repairs hold on the extracted wires.

Routed, the flow's extraction reads -0.313 ns over five endpoints (s10: -3.256 ns, TNS -23.6),
better than at global route. The worst paths run from ``u_sequencer.record_column[28]`` to
``bank_write_data[49]`` and ``[53]`` (-0.31 and -0.24 ns), ``bank_address[3]`` and
``bank_enable[3]``, and through the lane 3 multiplier (-0.19 ns). Hold misses by 0.024 ns on one
endpoint at the slow corner.

The ECO stage read the routed extraction in 111 s. Its first round repaired in 201 s: 18
buffers for 18 capacitance and 5 fanout misses, setup repair from -0.313 to -0.277 ns on its
estimate (3 endpoints left, all ``u_mac_array.lane[3].u_lane.p_ir``, one multiplier of lane 3
from ``b_re``), and 14 hold buffers (-0.024 to +0.052 ns). The reroute of the touched nets took
903 s with 0 violations at the end, and the first antenna pass 775 s, which left 5 pin
violations of the 43 found on the routed database. The second antenna pass was running when
the session's runs ended, so no extracted figure of the ECO exists, and the GDS, the sign-off
command and the own checks have not run on s13. The run has no row in ``runs/signoff.csv``.

The lane 3 multiplier path is the one that repair does not close on any stage of s13 (-0.52 ns
placed, -0.68 after the tree, -0.19 routed, -0.28 on the ECO's estimate); the other three lanes
meet it with the same logic.

Trials of the ECO on the routed database of s13
-----------------------------------------------

The routed database of s13 then served to try the ECO's new steps, five threads a stage beside
other runs. These are trials, not a clean run: the record of the chain is s14.

* Routed extraction, read alone (no repair): the five setup misses are registers that the tree
  clocks about 0.3 ns before the registers that launch into them. ``u_sequencer.record_column[28]``
  arrives at 2.02 ns and ``bank_write_data[53]`` at 1.72 ns; the launch and capture clocks part
  below the port's first split, and the 5% derates act on the rest. The capture registers' own
  outgoing paths had 3.6 to 6.6 ns of slack and their inputs 0.26 ns of hold at fast.
* Useful skew alone, on that extraction: 39 buffers in front of 28 register clock pins took the
  estimate from -0.313 to +0.053 ns, hold unchanged.
* The routed clock budget (``make clock-budget CLOCK_STAGE=route``): insertion 2.351 ns and skew
  0.701 ns at slow, 1.094 and 0.349 ns at fast. The latest registers, ``u_sequencer.mf0_data[19]``
  (2.351 ns) and ``[6]`` (2.215 ns), hang below balance buffers of the tree stage that drive
  registers up to 350 um apart. Clock trim, on the same extraction: 5 registers get a buffer of
  their own, 2.351 to 1.778 ns and 2.215 to 1.779 ns. Without them the spread is about 0.32 ns,
  from the bias gate's branch (1.649 ns) to region 3 (1.968 ns).
* A balance of whole branches on the routed wires (one buffer more or less in front of a clock
  gate or region buffer) was tried and dropped: one buffer moves a branch by 0.12 ns, more than
  the offsets it was to correct (the first array gate at +0.109 ns went to -0.122), and each
  trial took minutes of timing updates.
* ``make eco`` of commit e77086b (useful skew, no clock trim): round 1 put 110 buffers in front of
  49 clock pins, rerouted 4,647 nets in 1,878 s with 0 violations, and needed three antenna
  passes (1,787, 1,486 and 1,427 s; 45, 3 and 1 nets before them). Extracted: setup +0.008 ns,
  hold +0.083 / +0.033 ns, 0 antenna nets, 0 router violations, 5 drivers over their
  capacitance limit. Round 2 stopped at its start with RSZ-0074 (a two-pin net whose global route
  reached one pin), after EST-0026 warnings on hundreds of nets: the global routes no longer
  matched the pins that round 1 had moved or added. Commit 806d845 estimates later rounds from
  placement.
* A one-off copy of the ECO script of 806d845 that started at the saved round-1 database ran
  round 2: 7 buffers for 8 capacitance misses, clock trim of 6 registers, 1 useful-skew buffer,
  1,004 nets rerouted in 1,118 s, one antenna pass of 1,338 s. Extracted: setup +0.022 ns,
  hold +0.150 / +0.033 ns, 0 antenna nets, 0 router violations, and still 6 drivers over their
  limit: buf_1 cells that drive single 470 to 480 um wires at 0.30 to 0.34 pF.
* ``signoff run signoff/jd.toml --only timing,antenna,routing`` on that database (after
  ``make final``): slack passed every item (its only failure was the pending row for setup, under
  which nothing failed any more), and clocks, routing, antenna, corners, parasitics, sdc,
  constrained and exceptions passed. Electrical failed on those six drivers (337.1 fF worst at
  slow, 301.5 fF at typical).
* ``flow/size.tcl`` of commit 6139dc3 on that database: the six drivers to sg13g2_buf_2, 16 nets
  rerouted (the detailed route took 1,594 s at four threads), 0 antenna nets, 0 router
  violations; extracted setup +0.017 ns, hold +0.146 / +0.033 ns, no driver over its limits.
