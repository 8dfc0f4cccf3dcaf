Runs s27 and s28: global routing congestion at the matched-filter pin channel
============================================================================

The present RTL (the row formats of 38cd45c) had not been laid out. On commit 3b05c64, ``make
signoff`` from a clean checkout stopped in the base's route stage with GRT-0116 (global routing
finished with congestion) after 1,523 s, so neither revision was signed off. This record gives
the reproduction (s27, with the revision's chain beside it, q12), the cause, the change of commit
30b3011, the layouts on it (s28, q13), the touch-up's stop on s28 and its change (commits da84733,
c92ad07 and 6003f5d), and the GDS of both. The revision's sign-off run on these results
(``make signoff VARIANT=qam64 BASE_READY=1 THREADS=7 SIGNOFF_ARGS=--record``) ended with its
machine before its verdict; of its checks, bench (16 of 16), size, structure, placement,
antenna, grid, crossings, equiv, parasitics, electrical (19 of 19), slack (39 of 39), corners,
macros, coverage, constrained, clocks, exceptions, sdc, frozen, lvs (11 of 11, 1,935 s), power,
routing, ir, gatesim (24 of 24) and mutants (4,919 s) had printed a pass, and drc and rtl had
not ended. The base's sign-off did not start.

All runs on the machine of the usual kind (15 cores, 47 GiB). Commands are from the project's
root with ``build/`` a link to a folder outside the checkout.

Reproduction: s27 and q12
-------------------------

s27: ``make cts THREADS=8`` on 3b05c64 (the thread count of ``make signoff`` then), then the
route stage's own steps up to and including the first global route, from a scratch copy of
``flow/route.tcl`` with ``-allow_congestion`` added and the trial route's congestion map
appended, at four threads. q12: ``make route VARIANT=qam64 BASE_READY=1 THREADS=7`` on s27's
grid database, beside it.

.. list-table::
   :header-rows: 1

   * - step
     - s27 (base)
     - q12 (64QAM revision)
   * - synthesis
     - 171 s
     - 208 s
   * - placement
     - 1,086 s; WNS -0.741 ns, TNS -7.30 ns, 127 endpoints within 0.2 ns
     - 1,190 s; WNS -0.209 ns, TNS -0.39 ns
   * - trial global route of the placed database (``make trial-route``, four threads)
     - 0 overflow, 225 s; Metal2 59.6%, Metal3 64.1%, Metal4 21.3%, Metal5 28.6% of the
       resource
     - not run
   * - clock tree
     - 575 s; WNS -0.943 ns, hold +0.063 / +0.050 ns (slow / fast)
     - 525 s; WNS -0.242 ns, hold +0.094 / +0.051 ns
   * - first global route after the clock tree
     - 58 overflow (Metal2 1, Metal3 18, Metal4 3, Metal5 36), 2,148 s of extra iterations
       after 714 s of pin access
     - 0 overflow, 121 s; stopped in detailed routing when the flow changed

The worst placed path of s27 is the reciprocal square root's input cone: from
``u_bias_sinr.rsqrt_value[9]`` (and lane 0's result with the sequencer's ``pivot_request``,
which ``in_raw_value`` ORs with it) through the normalization and the seed table to
``u_rsqrt.stage1_square[9]``. Its gates stood from (1,426, 340) to (2,151, 1,055) um: the OR
with the pivot's side was placed by the pivot's sources, 700 um from ``u_bias_sinr``.

Cause of the overflow. The global router's report lists 34 cells, all at x 626 to 677 um and
y 230 to 353 um: the east end of the pin channel between ``u_mf0`` and ``u_mf1``, where the
channel's rows end in the macros' halo. Their nets are the macros' read data
(``mf0_b_read_data``, ``mf1_b_read_data``), the logic placed in the channel (``u_loader``,
``u_ring``, ``u_sequencer.mf0_data``) and clock leaves. The cell area of the channel's rows
(y 247 to 328 um) in 40 um bins along x:

.. list-table::
   :header-rows: 1

   * - placement
     - x 80 to 720 um
     - x 720 to 760 um
   * - s27 after the tree (3b05c64)
     - 51 to 74% (13 of 16 bins over 60%)
     - 46%
   * - q12 after the tree (3b05c64)
     - 23 to 61%
     - 60%
   * - s28 placed (30b3011)
     - 14 to 33%
     - 42%

Both macros' pin nets leave the channel along it, on Metal3 and Metal5, the layers of every
overflow; the trial route of the placed database had no overflow, and the clock tree's
buffers, the repairs and the macro antenna diodes took the rest.

Change (commit 30b3011)
-----------------------

* ``flow/floorplan.tcl``: a partial placement blockage over each pin channel, with
  ``pin_channel_density`` 50%. Global placement honours it; ``flow/place.tcl`` drops it before
  legalisation with the corridor reserve. ``eco/qam64_start.tcl`` keeps it and drops only the
  corridor reserve, found by its density (the floorplan stops if the two densities are equal).
* ``flow/config.tcl``: a third timing reweight of global placement at 15% overflow
  (``timing_reweights {60 30 15}``).

Two placements at seven threads, side by side, judged the second change:

.. list-table::
   :header-rows: 1

   * - placement
     - reweights
     - time
     - WNS
     - TNS
     - endpoints within 0.2 ns
   * - blockage alone
     - 60, 30
     - 1,159 s
     - -0.313 ns (``u_sequencer.pivot_request`` to ``u_rsqrt.stage1_high[3]``)
     - -0.78 ns
     - 150
   * - blockage and third reweight (s28)
     - 60, 30, 15
     - 1,206 s
     - +0.049 ns
     - 0
     - 226

The first was stopped after placement. Commit 75d2a11 makes seven threads the default of
``make``, the count of these runs and of ``make release``, so that ``make signoff`` repeats them
(the flow repeats exactly only at a pinned thread count).

Run s28: the base
-----------------

``make final THREADS=7`` on 75d2a11 (the placement and clock tree of the run above, whose
inputs equal those of 75d2a11 by checksum).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, grid
     - 127 s, 24 s, 7 s
     - ``pin channels: 16 rows added within 10.0 um of facing pin edges, placement density at
       most 50%``
   * - placement
     - 1,206 s
     - WNS +0.049 ns, TNS 0, 226 endpoints within 0.2 ns
   * - clock tree
     - 520 s
     - WNS +0.091 ns, hold +0.106 / +0.050 ns (slow / fast); register skew 0.386 ns at slow and
       0.265 ns at fast, SRAM advance 0.513 to 0.561 ns at slow
   * - routing
     - 4,608 s (pin access 469 s, detailed route 3,295 s)
     - first global route 0 overflow (119 s; Metal2 61.6%, Metal3 65.6%, Metal4 22.4%, Metal5
       28.9%); after the repairs -0.489 ns (478 endpoints within 0.2 ns) and 0 overflow; 462
       diodes; detailed route 0 router violations, 53 antenna nets; extracted WNS -0.002 ns
       (``u_mac_array.lane[0].u_lane.result[14]`` to ``u_rsqrt.stage1_seed[2]``), 1 endpoint
       within 0.2 ns, hold -0.049 / -0.104 ns
   * - ECO, round 1
     - 3,262 s (the laps of its log, extraction included)
     - 170 cells added, 3,305 nets rerouted, 587 diodes, 0 antenna nets, 0 router violations;
       WNS +0.117 ns (1 endpoint within 0.2 ns), hold +0.032 / +0.020 ns, 0 slew and 3
       capacitance misses, so a second round followed
   * - ECO, round 2
     - 1,880 s (laps); the stage 5,180 s
     - WNS +0.119 ns (1 endpoint within 0.2 ns), hold +0.081 / +0.035 ns, 0 slew and 3
       capacitance misses, 0 antenna nets, 0 router violations
   * - touch-up (``flow/size.tcl``) on 75d2a11
     - 1,816 s, stopped with FLW-0099
     - 4 drivers resized, 0 over their limits after it, 22 nets rerouted, 0 antenna nets, 0
       router violations; setup +0.119 ns, hold +0.087 / +0.052 ns, no hold buffer. Of 7,104
       register clock pins, 2 were over the flow's 0.140 ns at typical (``u_rsqrt.out_value[2]``
       0.206 ns, ``u_rsqrt.stage1_square[2]`` 0.168 ns) and got a clock buffer each; after it 3
       others were (``u_rsqrt.stage2_error[6]`` 0.144 ns, ``u_rsqrt.stage1_square[9]`` 0.143 ns,
       ``u_sequencer.record_shift[35]`` 0.143 ns), so the stage stopped and wrote no final
       database.
   * - touch-up on 6003f5d
     - 3,938 s (two passes; detailed route 1,396 and 1,293 s, extraction 229 and 269 s)
     - pass 1 as before, with the other cells locked while legalising: 12 nets rerouted; the
       same three pins then read 0.143 to 0.144 ns. Pass 2: their net's driver,
       ``clock_balance_28``, sg13g2_buf_4 to sg13g2_buf_8, 2 nets rerouted. After it 0 clock pins
       over 0.140 ns, 0 drivers over their limits, 0 antenna nets, 0 router violations; setup
       +0.119 ns (1 endpoint within 0.2 ns), hold +0.087 / +0.052 ns, no hold buffer
   * - GDS (``flow/final.tcl``)
     - 64 s
     - stream check: 62 via layers and masters match the database

Cause of the touch-up's stop. Before the touch-up, the three pins of its stop read 0.135 to
0.136 ns: they hang on ``clock_balance_28_out``, a sg13g2_buf_4 balance buffer of the tree
stage with 0.120 pF on its net (the three registers and the tree's dummy load ``clkload60``, an
inverter about 330 um away), whose own output read 0.134 ns. After pass 1 they read 0.143 to 0.144 ns
whether the other cells were free to move (75d2a11) or locked (6003f5d); which of the pass's
changes moved them was not isolated. Their common driver was the weak point, so the touch-up
now gives a net with two or more pins over the bar the next stronger driver, and repeats the
search after each pass for up to two more passes, as it already did for drivers over their
limits (da84733). The bar stays at 0.140 ns, sign-off's 0.150 ns less the flow's margin.
Commit c92ad07 gives no further pass to a driver with no stronger cell, and 6003f5d buffers an
SRAM output over its limit (q13 below). ``pictures/s28_routed.png`` is the final database of
the touch-up on 6003f5d (``save_image`` in ``flow/final.tcl``).

The specification's timing margin (routed WNS of at least +0.10 ns before the ECO) is missed by
0.102 ns, on one endpoint: the cone of the reciprocal square root's input, which decided the
placement above.

``make trial-route THREADS=1`` on s28's placed database (``flow/trial_route.tcl``, which writes
both pictures) routed it globally with 0 overflow (Metal2 59.7%, Metal3 63.2%, Metal4 20.7%,
Metal5 27.5%): ``pictures/s28_placed.png`` shows the sparse rows of the channel between
``u_mf1`` and ``u_mf0``, and ``pictures/s28_congestion_placed.png`` is the router's map (each
global-routing cell in the colour of its fullest layer, green empty, yellow half, red full).

Run q13: the 64QAM revision
---------------------------

``make final VARIANT=qam64 BASE_READY=1 THREADS=7`` on 75d2a11, on s28's grid database, beside
s28 from its route stage on.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, start on the base's grid database
     - 186 s, 39 s
     -
   * - placement
     - 1,218 s
     - WNS -0.399 ns (``u_bias_sinr.rsqrt_value[5]`` to ``u_rsqrt.stage1_high[5]``), TNS
       -1.14 ns, 192 endpoints within 0.2 ns
   * - clock tree
     - 577 s
     - WNS -0.457 ns (``u_demapper.product_threshold[1]`` to ``u_demapper.metric_sign[22]``),
       hold +0.066 / +0.052 ns
   * - routing
     - 5,214 s
     - first global route 0 overflow; after the repairs -0.336 ns and 0 overflow; 455 diodes;
       detailed route 0 router violations, 53 antenna nets; extracted WNS -0.031 ns
       (``u_sequencer.inner[1]`` to ``u_sequencer.p_stream_half``), 22 endpoints within 0.2 ns,
       hold -0.010 / -0.191 ns
   * - ECO (two rounds)
     - 6,670 s
     - after round 1 WNS -0.036 ns, hold -0.017 / -0.010 ns; after round 2 WNS +0.001 ns, hold
       +0.015 / +0.037 ns, 0 slew and 3 capacitance misses, 0 antenna nets, 0 router violations
   * - touch-up on 75d2a11
     - ended unfinished
     - stopped during its detailed route, with no result
   * - touch-up on 6003f5d
     - 2,258 s (one pass; detailed route 1,479 s, extraction 232 s)
     - 3 drivers sg13g2_buf_1 to sg13g2_buf_2; ``u_inv.u_macro/A_DOUT[20]``, read over its 64 fF
       with the search's 3% (0.0612 pF of wire to one register 200 um away and an antenna diode),
       gets ``block_output_1``, a sg13g2_buf_2 beside its pin; 8 nets rerouted. 0 of 7,244
       register clock pins over 0.140 ns at typical, before and after; 0 drivers over their
       limits, 0 antenna nets, 0 router violations; setup +0.001 ns (97 endpoints within 0.2 ns),
       hold +0.018 / +0.038 ns, no hold buffer
   * - GDS
     - 77 s
     - stream check: 62 via layers and masters match the database

Before the touch-up, the read path through that SRAM output held 1.093 ns of setup slack at
slow and 1.932 ns of hold slack at fast (the ECO's extraction), room for the buffer's delay.
Both touch-ups were started on da84733 and stopped when the revision's log showed the SRAM
output among the drivers to resize: with no stronger cell it would have taken two more passes
with nothing to change (c92ad07). They were started again on c92ad07 and stopped once more when
the buffer for such an output was written (6003f5d), and the runs of this table are those on
6003f5d. ``pictures/q13_routed.png`` is its final database.
