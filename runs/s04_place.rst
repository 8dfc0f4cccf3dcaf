Placement with setup repair
===========================

Run s04 placed the RTL of commit 920d75e with the flow of commit 3e2ef80 (``make place``, 8
threads). It is the first placement with setup repair, and the RTL carries the pipeline
changes that the trial placements below called for.

Trial placements
----------------

Four trial placements on 4 threads led to s04. They ran from working copies between the
commits, so they are not reproducible from one commit. Their figures are the slow-corner
placement figures of ``build/*/place/timing.txt``.

.. list-table::
   :header-rows: 1

   * - trial
     - change against the one before
     - WNS (ns)
     - TNS (ns)
     - worst group
   * - s03
     - (RTL 67f353b, no repair)
     - -2.224
     - -1,620
     - buffer broadcast to the lanes' initial values
   * - t1
     - ``repair_timing -setup`` after legalisation
     - -0.878
     - -180
     - the same
   * - t2
     - initial value captured, then aligned a cycle later; one-hot bank and buffer selects
     - -1.143
     - -24
     - lane select to the pre-adder ``b_sum``
   * - t3
     - four multipliers, no pre-adders
     - -1.405
     - -371
     - scaled result into the vector buffer, through 32 rebuffers in series
   * - t4
     - repair_design with a 60% slew margin; rebuffer chains removed after repair
     - -0.959
     - -11
     - ``jd_rsqrt`` stage 4 into ``rsqrt_result``

Three causes came out of the paths:

- The operand stage selected a buffer entry across 32 entries and then pre-added real and
  imaginary parts with a ripple adder. A weak gate at the end of the select drove a wire of
  0.12 pF (1.76 ns). Four multipliers replace the pre-adders, and the selects come from
  one-hot registers.
- repair_timing strings single-load rebuffers along side paths. One path in t3 went through
  30 ``sg13g2_buf_1`` in series (3.5 ns). The flow now removes such chains after the first
  repair (259 in s04) and repairs those nets by sizing only.
- Gates driving long wires with slews of 1 to 2.4 ns. Placement's repair_design now keeps
  slews 60% under the Liberty limit of 2.5 ns.

The reciprocal square root's last stage added three terms. Its seed and rounding constant are
now added a stage earlier, so that stage adds two.

Run s04
-------

Synthesis gave 80,037 cells without buffers (1.009 mm²), 6,412 flops. Stage times: synthesis
174 s, floorplan 25 s, placement 2,479 s (global placement 370 s, repair_design 312 s, setup
repair 1,592 s, detailed placement 148 s).

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS | EnTNS   | Viol
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -1.639 | -64.7 | -1097.1 | 1511
  final |     392 |     427 |      732 |      0 |  78 | +0.3% | -0.750 | -27.3 |  -173.6 |  952
   setup repair: 259 chained rebuffers removed
  final |      18 |     304 |      732 |      0 | 167 | +0.1% | -0.465 |  -8.7 |   -73.6 |  684

.. list-table::
   :header-rows: 1

   * - figure
     - s03
     - s04
   * - WNS, slow (ns)
     - -2.224
     - -0.422
   * - TNS, slow (ns)
     - -1,620
     - -73.7
   * - hold, slow / fast (ns), before hold repair
     - -0.527 / -0.216
     - -0.543 / -0.219
   * - netlist utilization (with placement buffers)
     - 49.0% (55.9%)
     - 48.9% (54.6%)
   * - die (µm)
     - 2,404.08 x 1,602.72
     - 2,426.76 x 1,617.84

``scripts/check_floorplan.tcl``, ``scripts/check_utilization.tcl`` and
``scripts/check_pins.tcl`` pass on the placed database.

The WNS misses the 5% target (-0.41 ns) by 12 ps. Every one of the 497 worst endpoints is in
one group:

.. code-block:: text

   -0.422   497 u_mac_array.scale_pre_shift[#]_reg -> u_mac_array.buffer[#]_reg
   -0.147     3 u_rsqrt.stage#_normal[#]_reg -> u_rsqrt.stage#_error[#]_reg
   -0.130     3 u_mac_array.lane[#].u_lane.b_re[#]_reg -> u_mac_array.lane[#].u_lane.ir_wide[#]_reg

The scaled result was rounded by a 33-bit increment (2.2 ns on the path) and its saturation
judged on the sum. Commit bc1b682 judges the range on the quotient and the last bit shifted
out, and increments only the 16 kept bits. The result and the flag were compared against the
former expressions over 323,168 products and every shift. Note that the bench did not tell
apart a first version of this change whose saturation flag was wrong for a quotient of
-32,769 with its last bit set; the comparison found it.

Hold is not repaired at placement. The clock tree stage repairs it.
