Correlation with sign-off, repair at global route, kept buffer selects
======================================================================

Run s06 took the placed database of run s05 (frozen RTL bc1b682) through the clock tree and
global routing with the flow of commit 806fd45 (``flow/cts.tcl``, ``flow/route.tcl`` on a copy,
``JD_BUILD``, 8 threads). It was stopped in detailed routing once its global-route figures were
read, since run s07 repeats the same flow from a clean checkout. Side sessions on the routed
database of s05 (4 threads) measured the correlation.

Flow against sign-off
---------------------

The sign-off command's setup slack on the routed GDS of s05 was -1.257 ns, the flow's own
extraction -0.673 ns. Two differences were found by reading the sign-off command's scripts and
SPEFs:

- The platform's RC script sets each cut to a tenth of the technology LEF's resistance (2 ohm
  for Via1 to Via4 against 20), and the database keeps that value. Sign-off sets the LEF's
  values back before extraction. Extracting s05 with the LEF's values changed the flow's slack
  by less than a picosecond (-0.673 ns), so the cuts are not the cause, but the flow now uses
  the LEF's values as sign-off does.
- Sign-off extracts the slow corner at maximum RC and the fast corner at minimum RC: its SPEFs
  carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. The flow read one nominal SPEF for both
  corners.

With capacitance scaled per corner (``set_corner_rc`` and ``read_corner_spefs`` in
``flow/setup.tcl``), the flow's extraction of s05 reads the sign-off figure:

.. list-table::
   :header-rows: 1

   * - routed s05, slow corner, func
     - WNS (ns)
     - TNS (ns)
   * - sign-off command (timing group)
     - -1.2568
     - -354.1
   * - flow extraction, nominal capacitance
     - -0.673
     - -66.8
   * - flow extraction, capacitance per corner as sign-off
     - -1.2568
     - -357.4

Hold in that side session read -0.08 ns at both corners against sign-off's +0.007 and +0.177,
because the session did not rebuild the port budgets from the clock tree; the flow's stages do.

Failing endpoints of s05 by start and end register group (sign-off parasitics, first rows of
70 groups, 1,142 endpoints):

.. code-block:: text

   379  -0.971  u_sequencer.serial_lane -> u_mac_array.buffer
   131  -0.561  u_sequencer.codes -> u_mac_array.buffer
    87  -0.709  u_sequencer.record_tree -> array_lane_result
    62  -0.910  lane shift_2 -> u_mac_array.accumulator_im
    48  -0.691  lane shift_2 -> u_mac_array.accumulator_re
    28  -1.148  array_broadcast_select -> lane init_held
    26  -1.009  array_lane_select -> lane a_re
     8  -1.257  u_sequencer.record_column -> bank_write_data

Clock tree
----------

With capacitance per corner, setup before repair was -0.958 ns and after 10 passes over all
violating endpoints with a 0.1 ns margin -0.857 ns (TNS -21.7 ns, 518 s). Hold after repair
+0.171 ns slow and +0.050 ns fast. The late register latency by clock branch (slow corner,
placement parasitics):

.. code-block:: text

   branch                       registers  mean   min    max
   ungated (regs)                    1941  2.948  2.706  3.182
   u_array_clock_gate                3200  2.868  2.693  2.968
   u_bias_clock_gate                  727  2.808  2.665  2.839
   u_loader.u_data_clock_gate         108  2.871  2.828  2.962
   u_demap_clock_gate                 231  2.716  2.535  2.767

``clock_tree_synthesis -balance_levels`` gave the same latencies to the picosecond on this
database and was not kept.

Global route
------------

The SRAM-gate diodes (232 kept, 74 left out because legalisation moved them more than 60 um
along the full channel between ``u_mf0`` and ``u_mf1``) and the repair at global route:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS, slow (ns)
     - -0.923
     - -0.695
   * - setup TNS, slow (ns)
     - -402.3
     - -48.6
   * - violating endpoints
     - 1,327
     - 278
   * - hold WNS, slow / fast (ns)
     - +0.125 / -0.143
     - in the repair
   * - cells changed
     -
     - 389 buffers, 903 resized, 75 removed, 483 pin swaps (+0.3% area)

The database after repair, routed again globally in a side session, read -0.814 ns. Its worst
groups were the vector buffer's one-hot selects:

.. code-block:: text

   27  -0.814  array_lane_select -> lane a_re
   22  -0.621  array_broadcast_select -> lane init_held
   16  -0.764  array_lane_select -> lane b_re
   15  -0.611  array_lane_select -> lane b_im
   12  -0.626  array_lane_select -> lane a_im
    9  -0.533  lane b_re -> lane ir_wide

The path from ``array_broadcast_select[7]`` to ``lane[2].init_held[11]`` after the clock tree
passes 16 gates of alternating a221oi and nand3/nand4 before the lane's operand multiplexer.

Synthesis
---------

ABC's delay target made no difference: with ``-D`` at 6,000, 7,000 and 8,138 ps the netlists
were identical (79,547 cells without buffers, ABC's own delay figure 7,523,341 in its units),
so ABC maps for its best delay and recovers area on every path below its own critical one,
which it sees without wires or clock skew. The vector buffer's selects were therefore
rewritten in ``rtl/jd_mac_array.v`` (commit eeaca08) as eight groups of four entries whose
outputs are kept through synthesis, then an OR of the eight: 80,063 cells without buffers
(+516). The bench passes (62,560 cycles a slot); the mutant draw on it gives 28 of 30 and
16 of 20, six survivors, all among the seven listed before.
Run s08 builds it.
