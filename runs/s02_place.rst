First placement of the full design
==================================

The full RTL (commit 33aa29c) went through ``make place trial-route`` with the flow of commit
0c4fff4. Stage times: synthesis 165 s, floorplan 31 s, power grid 6 s, placement 721 s
(timing-driven global placement with repair_design, then detailed placement), trial global
route 204 s.

The floorplan sizes the core from the synthesised cell area times 1.08 for the final
revision at 53%, with the halos of the real arrangement. That gave a die of 2,404.08 x
1,602.72 µm. ``scripts/check_floorplan.tcl`` passes every item:

.. code-block:: text

   outline        PASS  die 2404.08 x 1602.72 um, ratio 1.5000 (3:2, long edge south)
   halos          PASS  0 cells inside the 40.0 um halos
   utilization    PASS  netlist 49.0% (1121807 um2 over 2288638 um2, at most 49.1%), with placement's buffers 55.9%
   pins           PASS  sides, layers and order from the pin order of the interface specification
   metal5         PASS  power straps take at most 14% of the Metal5 tracks over a macro (50% allowed)
   chains         PASS  8 of 8 chains (7 on clk_jd, 1 on clk_ring)

Global routing has no overflow. Metal2 and Metal3 carry most of the demand:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          248701        147921           59.48%             0 /  0 /  0
   Metal3          428378        266554           62.22%             0 /  0 /  0
   Metal4          610655        132530           21.70%             0 /  0 /  0
   Metal5          745583        226922           30.44%             0 /  0 /  0

The congestion map is ``pictures/s02_congestion.png`` and the placed layout
``pictures/s02_placed.png``.

Timing at the slow corner misses by far more than the 5% target (WNS -0.41 ns):

.. code-block:: text

   setup_worst_slack_slow -2.146
   setup_tns_slow -2691.356
   hold_worst_slack_slow -0.552
   hold_worst_slack_fast -0.223

No repair_timing ran in this stage. Grouping the 2,140 failing endpoints by start and end
register gives these causes:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ns)
     - cause
   * - ``slot_exponent`` to ``u_mac_array.buffer``
     - 991
     - -2.15
     - the scaling write-back decodes its shift from the slot exponent, shifts, rounds,
       saturates and writes the 32-entry vector buffer in one cycle
   * - lane ``use_init`` / ``shift`` to the accumulators
     - 160
     - -1.95
     - the initial value is aligned by a variable shift in the accumulate cycle
   * - ``array_bank_rotation`` to the lanes' pre-adders
     - 77
     - -1.93
     - bank-to-lane operand selection and the three-multiplier pre-add in one stage
   * - ``array_buffer_broadcast`` to the lanes' initial-value registers
     - 282
     - -1.62
     - a wide select across the vector buffer with high fanout
   * - ``u_sequencer.phase`` to sequencer state
     - about 200
     - -1.53
     - phase decode in front of the loop counters and address registers

The first cause is taken out at its root by holding the scaling shift in a register (it
is fixed for a slot). The others need pipeline stages in the lanes and the sequencer and
are open. No hold repair or clock tree has been run, so the hold figures are before any
repair.

After the fix (run s03)
-----------------------

Run s03 is the clean-checkout CI run of commit 67f353b (``bash .ci/run``, 23 min 53 s in all,
placement 598 s). With the scaling shift held in a register, the worst endpoint moved to the
lanes' initial-value registers behind ``array_buffer_broadcast``:

.. list-table::
   :header-rows: 1

   * - figure
     - s02
     - s03
   * - WNS, slow (ns)
     - -2.146
     - -2.224
   * - TNS, slow (ns)
     - -2,691
     - -1,620
   * - hold, slow / fast (ns)
     - -0.552 / -0.223
     - -0.527 / -0.216

The worst slack is no better, because the next group of paths was already near -2 ns.
The lane and sequencer paths still need pipeline stages.
