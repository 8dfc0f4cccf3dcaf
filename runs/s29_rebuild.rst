Runs s29 and q14: the present RTL from a clean checkout to sign-off
===================================================================

Runs s28 and q13 (``runs/s27_channel.rst``) took the present RTL through the touch-up and GDS,
but their machine ended before either sign-off had given a verdict, and their build folder went
with it. We built both revisions again from a clean checkout of 6003f5d with an empty build
folder, on another machine of the usual kind (15 cores, 47 GiB), at the flow's seven threads,
and took them through sign-off, the own checks, the gate-level comparison of the two final
netlists and the hand-off views.

While the layouts ran, commits changed only the model's formats under study (off by default,
``runs/n02_reciprocal_formats.rst``) and documents. Commit d27ff6c then added the patch stage
below, which ran in the same build folder after the touch-up; every earlier stage kept its
inputs.

Layout
------

Commands, from the project's root with ``build/`` a link to a folder outside the checkout::

    make pdn VARIANT=base THREADS=7
    make final VARIANT=base BASE_READY=1 THREADS=7 &
    make final VARIANT=qam64 BASE_READY=1 THREADS=7

Every figure that the stages print equals that of s28 and q13 to the last digit: placement, the
clock tree, global and detailed routing, both ECO rounds and the touch-up. Before the patch
stage below, the routed picture of each revision was the same file, byte for byte, as
``pictures/s28_routed.png`` and ``pictures/q13_routed.png``; ``pictures/s29_routed.png`` and
``pictures/q14_routed.png`` are the final databases after it. The stages ran in about half of
s28's time.

.. list-table::
   :header-rows: 1

   * - stage
     - s29 (base)
     - q14 (64QAM revision)
   * - synthesis, floorplan, grid
     - 118 s, 20 s, 3 s
     - 138 s, start on s29's grid 29 s
   * - placement
     - 985 s; WNS +0.049 ns, TNS 0, 226 endpoints within 0.2 ns
     - 1,021 s; WNS -0.399 ns, TNS -1.137 ns, 192 endpoints within 0.2 ns
   * - clock tree
     - 340 s; WNS +0.091 ns, hold +0.106 / +0.050 ns (slow / fast), register skew 0.386 ns
       at slow
     - 461 s; WNS -0.457 ns, hold +0.066 / +0.052 ns
   * - routing
     - 2,306 s; 0 overflow, 462 diodes, 0 router violations, 53 antenna nets; WNS -0.002 ns
       (1 endpoint within 0.2 ns), hold -0.049 / -0.104 ns
     - 2,537 s; 0 overflow, 0 router violations, 53 antenna nets; WNS -0.031 ns, hold
       -0.010 / -0.191 ns
   * - ECO, two rounds
     - 2,472 s; WNS +0.119 ns, hold +0.081 / +0.035 ns, 3 capacitance misses
     - 3,207 s; WNS +0.001 ns, hold +0.015 / +0.037 ns, 3 capacitance misses
   * - touch-up
     - 1,770 s, two passes: 4 drivers one size up, clock buffers for ``u_rsqrt.out_value[2]``
       and ``u_rsqrt.stage1_square[2]``, then ``clock_balance_28`` sg13g2_buf_4 to
       sg13g2_buf_8 for the three pins that read 0.143 to 0.144 ns after the first pass; 0
       drivers and 0 clock pins over after it, setup +0.119 ns, hold +0.087 / +0.052 ns
     - 985 s, one pass: 3 drivers sg13g2_buf_1 to sg13g2_buf_2 and ``block_output_1`` beside
       ``u_inv.u_macro/A_DOUT[20]``; 0 drivers and 0 clock pins over after it, setup +0.001 ns
       (97 endpoints within 0.2 ns), hold +0.018 / +0.038 ns
   * - GDS
     - 46 s; stream check: 62 via layers and masters match the database
     - 36 s; stream check as the base's

First sign-off of the base: two DRC markers
-------------------------------------------

``make signoff THREADS=7 SIGNOFF_ARGS=--record`` on s29 (2,654 s) passed 28 checks and failed
drc with two markers of the kit's deck::

    FAIL  drc          3 of 5 items passed, 2641 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1362.72, 904.09) in jd_top
            fail rule/pSD.b: 1 of 'Min. pSD space or notch (pSD regions separated by less than this value will be merged.) = 0.31' at (735.64, 248.38) in jd_top
    SIGNOFF FAIL jd-base (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The layout of s28 is the same, so it has both markers too; it never reached its DRC.

* pSD.b. The floorplan adds 16 rows in the matched-filter pin channel (``flow/floorplan.tcl``,
  pin channels). Each ends at x = 735.36 um, one 0.48 um site short of the core row that
  continues it at 735.84 um, so filler placement leaves that site empty in all 16 rows. Where
  the cells on both sides end their pSD at their edges, the two implant edges stand 0.25 um
  apart (735.52 to 735.77 um, beside the buffer ``place54352``).
* M2.b. On net ``_106741_`` (``_189892_`` X to ``_189896_`` A2 and ``_191032_`` A), the router
  joined a Metal2 jog and two via enclosures with 5 nm steps, which leave a notch of 0.205 um
  inside the net's own metal. The router counts no violation there.

Commit d27ff6c adds the stage ``patch`` (``flow/patch.tcl``) between the touch-up and GDS. It
extends each row that ends one site before the next row of its height by that site, fills it
(16 sg13g2_fill_1 here), and adds the listed metal patches to their nets' wires: here one
Metal2 rectangle of 0.210 x 0.535 um over the notch. A patch that no longer touches its net's
wire on its layer stops the stage (seen once with the rectangle moved 62 um west: FLW-0105).
The stage changes no net, so the touch-up's extraction stands, and every later step reads its
database (``build/VARIANT/patch/final.odb``). The floorplan itself keeps the short rows, since
a change there would start both layouts again from placement.

Sign-off
--------

After the patch stage and GDS ran again in the same build folder (patch 5 s and 6 s, GDS 34 s
and 32 s), both sign-off runs were started anew on d27ff6c, the revision's 24 minutes after the
base's, once the base's strict antenna deck had ended and 33,536 MiB of memory was available
(the machine then had at most 39,573 MiB in use, by ``free`` once a minute, of its 47 GiB)::

    make signoff THREADS=7 SIGNOFF_ARGS=--record
    make signoff VARIANT=qam64 BASE_READY=1 THREADS=7 SIGNOFF_ARGS=--record

The revision's first run, started on its unpatched layout as the base's first ended, was
stopped once the base's markers were understood. Its deck had found two pSD.b markers in the same empty sites (x 735.43 to 735.68
um, y 306.0 to 309.8 um) and no Metal2 marker, so its layout needed only the row ends.

.. list-table::
   :header-rows: 1

   * - figure
     - s29 (base)
     - q14 (64QAM revision)
   * - verdict
     - ``SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults,
       record``, 2,826 s
     - ``SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record``,
       3,095 s
   * - setup, func slow
     - +0.119 ns, ``u_mac_array.lane[0].u_lane.result[14]`` to ``u_rsqrt.stage1_seed[2]``
     - +0.001 ns, ``u_bias_sinr.rsqrt_value[4]`` to ``u_rsqrt.stage1_high[1]``
   * - hold, slow / typical / fast
     - +0.088 / +0.074 / +0.052 ns
     - +0.019 / +0.041 / +0.038 ns
   * - DRC, LVS
     - 0 markers, 862 rules, 2,812 s; LVS 11 of 11, 831 s
     - 0 markers, 862 rules, 3,066 s; LVS 11 of 11, 1,173 s
   * - IR drop, power
     - VDD 0.13%, VSS 0.18% (2.16 mV); 115.15 mW (clock 41.87, macros 12.43)
     - VDD 0.12%, VSS 0.19% (2.33 mV); 115.00 mW (clock 41.78, macros 12.42)
   * - cells, mutants, coverage
     - 80,759 without buffers and ties; 93.3% / 80.0%, survivors 12, 29, 90, 91, 98, 110;
       lines 99.79%, branches 99.68%
     - 85,381 without buffers and ties; 93.3% / 80.0%, the same survivors; lines 99.88%,
       branches 99.79%

Own checks, beside each run (``make -k own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - s29 (base)
     - q14 (64QAM revision)
   * - scan shift
     - PASS, 8 chains (7 of 983 or 984 flip-flops on clk_jd, 1 of 205 on clk_ring)
     - PASS, 8 chains (7 of 1,003 or 1,004 on clk_jd, 1 of 208 on clk_ring)
   * - four-state runs
     - netlist PASS (2,020 cycles, 0 unknown samples); RTL FAIL, does not elaborate in Icarus
       Verilog 13 (``jd_sequencer.v`` lines 1764 and 1803)
     - the same
   * - utilization
     - FAIL, 50.77% of the final netlist against 52.50 to 53.50%
     - PASS, 52.81% at the start and 53.04% on the final database
   * - pins, macros
     - PASS, 141 pins (85 south, 56 west)
     - PASS, pins and 10 macros equal to the base's final database
   * - SRAM-net antennas, strict deck
     - PASS, 0 markers (KLayout 1,298 s)
     - PASS, 0 markers (KLayout 1,545 s)
   * - clock budget
     - FAIL: clk_jd skew 0.363 ns at slow (0.25 allowed) and 0.282 ns at fast (0.15);
       insertion 2.061 ns, SRAM advance 0.519 to 0.647 ns; clk_ring 0.217 / 0.113 ns
     - FAIL: clk_jd insertion 2.270 ns at slow (2.2 allowed), skew 0.510 ns at slow and
       0.344 ns at fast, ``u_fb1`` and ``u_piv`` 0.662 and 0.678 ns ahead (0.65); clk_ring 0.128 /
       0.110 ns

Both ``make signoff`` runs ended with exit status 2, from the own checks.

Gate-level comparison and views
-------------------------------

``make release-compare`` (both final netlists, the revision with its 64QAM enable clear, every
run of the base's bench) ran beside the first sign-off runs and passed in 3,657 s::

    regression-compare: PASS, 11 of 11 runs, 71418 words compared

It read the final netlists before the patch stage ran; the stage adds only fill cells, which
the netlist leaves out, and a netlist written from each touch-up database equals the final one
byte for byte.

The hand-off views of each revision followed its sign-off run (``make views`` and ``make
check-handoff-sdc``, 595 s and 571 s): GDS, abstract LEF, netlist, and a SPEF, a Liberty model
and an SDC for each mode and corner. The check read each SDC in a fresh session and passed::

    hand-off SDC: PASS, 6 files, largest difference 0.0005 ns, tolerance 0.005 ns (104 s)
    hand-off SDC: PASS, 6 files, largest difference 0.0005 ns, tolerance 0.005 ns (132 s)

Not done
--------

- The own checks fail on the clock budget in both revisions, on the base's start utilization
  and on the four-state run of the RTL (``signoff/pending``), so neither revision is signed off
  by the specification's rule.
- The timing margin is missed: routed -0.002 and -0.031 ns, sign-off +0.119 and +0.001 ns.
- ``make release`` did not run in one piece: the layouts, the comparison and the views ran as
  separate commands of the same targets, and the patch stage was added after the layouts.
- The floorplan still makes the short pin-channel rows; the patch stage mends them.
