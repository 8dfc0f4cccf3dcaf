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
