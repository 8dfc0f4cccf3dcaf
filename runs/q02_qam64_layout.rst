Run q02: the 64QAM revision on the present flow
===============================================

Run q02 is ``make route VARIANT=qam64 THREADS=4`` from an empty ``build/`` on a clean checkout
of commit e77086b: the revision's RTL patch with the shorter metric stage of commit 3ad220b, and
the flow of s13 (one pin channel with rows, no channel step). It starts on the base's grid
database (``eco/qam64_start.tcl``), which the same run builds. It ran at nice 19 beside the base's
runs, so its stage times are not those of a free machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
   * - synthesis (80,489 cells without buffers; base 76,564, +5.1%)
     - 211
     -
     -
     -
   * - start on the base's grid database
     - 49
     -
     -
     -
   * - placement: global 588, repair_design 540, setup repair 672, detailed 107
     - 1,973
     - -0.234
     - -0.24
     - -0.623 / -0.260
   * - clock tree: tree 103, balance 162, macro clocks 87, repair_design 139, setup repair 1,247
     - 2,176
     - -0.182
     - -0.24
     - +0.054 / +0.051
   * - global route: pin access 1,238, route 142, repair 84 + 1,003, route again 225; before / after repair
     - 2,692 up to the detailed route
     - -0.882 / -0.449
     - -138.6 / -9.6
     - -0.634 / -0.820 before, +0.113 / -0.052 after

Utilization at the start, by the specification's definition (``make check-utilization-start``,
on ``build/qam64/pdn/jd_top.odb``): the netlist's 87,777 cells take 1,185,758 um² of the
2,360,666 um² left free by the ten macros and their halos, 50.23% against the requirements'
53%. q01, with the longer metric stage of the earlier patch, took 51.54%.

Placed, the revision reads -0.234 ns against -0.519 ns for the base of the same flow (s13), and
-1.281 ns in q01. Its worst paths are one multiplier of lane 2 (``b_im`` to ``p_ii``, -0.23 ns)
and, at 0.00 to -0.06 ns, the demapper from ``partial_low[0]`` to ``metric_amplitude``, the
stage that commit 3ad220b shortened (q01: -1.281 ns there). After the tree: -0.182 ns, register
skew 0.332 ns and latest arrival 1.965 ns at slow, 0.148 ns and 0.857 ns at fast.

Congestion by the llr_ pins
---------------------------

``make trial-route VARIANT=qam64 THREADS=2`` routed the placed database globally in 357 s with
0 overflow, horizontal and vertical. ``runs/pictures/q02_congestion.png`` is its map, written
by ``flow/trial_route.tcl``: each global-routing cell takes the colour of its fullest layer, of
the capacity that the layer adjustment leaves (green empty, yellow half, red full), macros grey.
The corridor between the two macro pairs in the south, where the demapper and the output stage
sit next to the ``ce_`` and ``llr_`` pins, is full on its fullest layer over most of its width,
with the densest patch in its eastern third, some 200 to 300 um north of the pins;
nothing in it overflows. The real global route of the flow's route stage had 0 overflow before
and after its repair as well (Metal2 59.4%, Metal3 61.9%, Metal4 21.7%, Metal5 27.5% of the
capacity in use).

Detailed routing
----------------

The detailed route took 5,844 s at four threads (route stage 9,148 s) and ended with 0 router
violations and 39 antenna nets for the ECO (317 diodes). The routing stage's extraction reads
setup -0.087 ns (TNS -0.231 ns) and hold +0.002 / +0.009 ns at slow and fast, against -0.351 ns
for the base of the same flow (s14). ``make eco VARIANT=qam64 THREADS=4`` (ECO of commit
806d845, nice 19 beside the base's sign-off) then ran its first round: clock trim of 9 registers
(68 later than 1.981 ns), useful skew with 15 buffers at 12 registers, 3,365 nets rerouted in
2,160 s, two antenna passes (2,079 and 1,673 s). Extracted after round 1: setup +0.062 ns (TNS 0),
hold +0.039 / +0.041 ns, 0 antenna nets, 0 router violations, and 6 drivers over their
capacitance limit, so a second round started (repair 179 s, no trim, no useful skew). The second
round, the electrical touch-up, GDS and the sign-off command had not finished when this record
was written; the stage keeps no partial result, so the ECO runs again from the routed database.
