Frozen RTL: placement, clock tree and routing
=============================================

Run s05 built the RTL of commit bc1b682 (the frozen RTL) with the flow of commit 3e2ef80
through placement (``make place``, 4 threads), and then ran the clock tree, routing and GDS
stages of commit 09dadf4 on a copy of that database (``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/final.tcl`` with ``JD_BUILD``, 8 threads).

Placement
---------

Synthesis gave 79,547 cells without buffers (1.006 mm²), 6,412 flops. The floorplan stage
computed a core of 2,406.24 × 1,595.16 µm, which is the outline frozen in the specification.

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS | EnTNS  | Viol
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -1.361 | -39.9 | -923.5 | 1391
  final |       8 |     208 |       79 |      0 |  73 | +0.1% | -0.101 |  -0.8 |   -0.7 |   21
   setup repair: 22 chained rebuffers removed
  final |       3 |      34 |       79 |      0 |  52 | +0.0% | -0.067 |  -0.1 |   -0.1 |    3

.. list-table::
   :header-rows: 1

   * - figure
     - s04
     - s05
   * - WNS, slow (ns)
     - -0.422
     - -0.054
   * - TNS, slow (ns)
     - -73.7
     - -0.062
   * - hold, slow / fast (ns), before hold repair
     - -0.543 / -0.219
     - -0.546 / -0.221
   * - netlist utilization of the free area
     - 48.9%
     - 48.7%
   * - placement time (s)
     - 2,479
     - 1,364

The placed WNS is within the 5% target (-0.41 ns). The rounding change of commit bc1b682 took
the scaled-result group out of the worst paths, and the repair had far less to do (22 chained
rebuffers against 259). Scan stitching made eight chains: seven of 886 or 887 registers on
``clk_jd`` and one of 205 on ``clk_ring``.

Clock tree
----------

.. code-block:: text

   setup_worst_slack_slow -0.384     (before repair -0.481)
   setup_tns_slow -4.682
   hold_worst_slack_slow 0.174       (before repair -1.399)
   hold_worst_slack_fast 0.048       (before repair -0.770)
   register_latency_mean_slow 2.591
   register_skew_slow 0.616

The SRAM clock pins lead the register mean by 0.42 to 0.60 ns at the slow corner, against the
0.5 ns set. At the fast corner the lead shrinks to between 0.00 and 0.12 ns, because the
macro branch and the register tree scale differently with the corner. The insertion delay of
2.6 ns and the register skew of 0.6 ns are large: the tree has leaf clusters of eight sinks
(the kit's fanout limit) behind the clock gates, and the skew is not worked on yet.

Routing and GDS
---------------

Stage times on 8 threads: clock tree 363 s; routing 5,859 s (pin access 495 s, global route
245 s, antenna repair 99 s, detailed route 2,890 s, two antenna rounds of 866 s and 954 s,
writing and extraction 263 s); GDS 65 s.

.. code-block:: text

   overflow 0
   antenna_diodes_global 136
   antenna_diodes 209
   antenna_violating_nets 0
   router_drc 0

Global routing had no overflow. Detailed routing ended with no violation. After it 36 nets
broke the antenna rule; two rounds of diodes and rerouting left none. The GDS stream holds the
same vias and cells as the database (``final.tcl``'s stream check).

Timing with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed
   * - setup WNS / TNS, slow (ns)
     - -0.926 / -253.2
     - -0.673 / -66.8
   * - hold WNS / TNS, slow (ns)
     - -0.016 / -0.016
     - -0.077 / -0.097
   * - hold WNS / TNS, fast (ns)
     - -0.094 / -0.332
     - -0.089 / -0.427

The worst setup paths run from ``array_broadcast_select`` to the lanes' ``init_held``
registers (-0.61 to -0.66 ns), the broadcast read across the vector buffer to all four
lanes. The worst hold paths are ``ce_data`` inputs into the ``u_mf1`` write-data registers
(-0.09 ns at the fast corner). No repair ran after the clock tree, so the routed wires undo
part of what the tree stage repaired. The setup and hold misses are open; the next flow change
repairs at global route (slew, capacitance and hold) and saves the database before the
antenna rounds.

Own checks on the routed database, all passing:

.. code-block:: text

   check_pins: PASS, 0 failed (141 pins, 85 south, 56 west)
   check_utilization: PASS, netlist 48.82% against at most 53.00% (56.17% with inserted buffers)
   four_state: 2020 clk_jd cycles checked, 44 LLR words, 0 unknown samples (RTL and routed netlist)
   scan_shift: PASS, 8 chains (Verilator, 132 s; chain 7 on clk_ring, 205 registers)

``flow/views.tcl`` wrote the slow-corner model, the abstract LEF, the netlist, the SPEF, the
SDC files and the GDS from this database. The typical and fast models were not written.

Sign-off command on the routed GDS
----------------------------------

``signoff run signoff/jd.toml -D variant=s05 --only timing`` (546 s) and ``--only layout``
ran on this database and GDS. The timing group fails on two checks:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.2568 ns (at least 0), u_sequencer.record_column[3][5]_reg/Q
         to bank_write_data[22]_reg/D; 1142 of 13318 endpoints miss, by 354.1 ns in all
   FAIL  electrical   7 of 19 items passed
         fail slew/func/slow_1p08V_125C: 31 pins over; worst u_mf1.u_macro/B_DIN[0] 3.41 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 22 pins over; worst u_mf1.u_macro/B_DOUT[0] 321.7 fF (at most 64)
   PASS  parasitics, corners, constrained, clocks, exceptions, sdc

.. list-table::
   :header-rows: 1

   * - corner
     - setup func (ns)
     - hold func (ns)
     - setup shift (ns)
     - hold shift (ns)
   * - slow
     - -1.257
     - +0.177
     - +1.634
     - +0.177
   * - typical
     - +1.926
     - +0.083
     - +4.278
     - +0.083
   * - fast
     - +2.760
     - +0.007
     - +5.761
     - +0.007

Clock figures: latency 2.46 ns, skew 0.63 ns, clock slew 115 ps, port skew 0.33 ns. Sign-off's
extraction puts setup 0.58 ns below the flow's own (-0.673 ns), so the flow's routed figures
are optimistic by about that much. Hold passes at every corner in both modes.

The layout group (``--only layout``, 1,078 s) passed every check it ran: placement, antenna,
grid, routing (0 router violations, 702,647 vias, 5.77 m of wire on Metal2 to Metal5, none on
TopMetal1 or TopMetal2), macros, power and IR drop.

.. code-block:: text

   power_mw 94.78   (internal 65.05, switching 29.71, leakage 0.02; clock 26.11, macros 12.45)
   ir_drop_mv 1.701 ir_drop_pct 0.142
   note: static, with ideal supplies: VSS over its 32 pin shapes on TopMetal1; VDD over its 32 pin shapes on TopMetal1

The IR figure feeds the grid over every TopMetal1 pin, which shows little. The sources where
the chip's TopMetal2 grid will land on the TopMetal1 pins are not set yet, so the 3% target is
not judged by this figure. Power comes from the workload run without cell delays.

Both misses stand in ``signoff/pending``. The SRAM pins' slews come from long routes between
the matched-filter macros and the logic that placement estimated short; the setup paths are
the sequencer's write-back into the bank write registers and the buffer broadcast into the
lanes. The whole run (function and gate-level simulation of the final netlist, logic, DRC and LVS)
has not been made on this GDS.
