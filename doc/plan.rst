=========================
Bayreuth-JD specification
=========================

Bayreuth-JD is the joint detector and soft demapper of our TD-SCDMA handset modem. For each
downlink timeslot it takes the matched-filter outputs of both data fields, the banded
correlation blocks of the system matrix and the noise estimate from channel estimation. It
solves the MMSE joint detection problem of both fields with one factorization and sends 5-bit
LLRs to the HARQ soft buffer. The handset receives consecutive timeslots, so a slot must be
finished within 82,944 cycles of ``clk_jd`` (864 chips at 96 cycles a chip).

The block is one flat hard block on IHP SG13G2 (top module ``jd_top``), clocked at 122.88 MHz,
with ten SRAM macros in a 3:2 outline whose long edge faces south. We deliver two revisions in
the same outline, with the same pins and macro placement. The ``base`` revision demaps QPSK and
16QAM, and ``qam64`` adds 64QAM.

Ports, word formats, the register ring, the behaviour of each reset and the pin order are
specified in the interface specification.


Algorithm
=========

The channel window is at most 16 chips, so with spreading factor 16 the normal matrix
R = AᴴA + σ²I is block tridiagonal. Its blocks are K × K for K ≤ 16 codes, and each data field
has N = 22 block rows. Channel estimation sends the diagonal block R0 (upper triangle), the
block below the diagonal R1 = R(i+1, i), and σ². One midamble serves the slot, so both fields
see the same R and share one factorization.

Block factorization
-------------------

We factor R = L·D·Lᴴ in block form, with identity blocks on the diagonal of L and
Gi = L(i+1, i) below it. Only block rows 0 to 3 are computed:

* D0 = R0 + σ²I, and Di = R0 + σ²I − G(i−1)·R1ᴴ for i = 1, 2, 3 (Hermitian, lower triangle kept).
* Scalar Cholesky Di = Ci·Ciᴴ, left-looking by column, with one reciprocal square root per pivot.
* Xi = Ci⁻¹ by forward substitution, Di⁻¹ = Xiᴴ·Xi, and Gi = R1·Di⁻¹.

The blocks Di settle after a few block rows, so rows 4 to 21 reuse D3⁻¹ and G3. The factor
banks therefore hold four stored rows (Gi and Di⁻¹ for i = 0 to 3). The reference model
measures the error that the reuse adds, and the numerics section states it.

Substitution
------------

Each field is solved with the shared factor, and the two fields are interleaved in the
pipeline. For i > 3, Gi and Di⁻¹ are those of row 3.

* forward: w(0) = y(0), and w(i) = y(i) − G(i−1)·w(i−1)
* diagonal: v(i) = Di⁻¹·w(i)
* backward: x(21) = v(21), and x(i) = v(i) − Giᴴ·x(i+1)

Diagonal of the inverse
-----------------------

The bias and SINR need only the diagonal of R⁻¹. Its diagonal blocks S(i) follow from a
backward recursion over the factor:

* S(21) = D3⁻¹ (the reused row)
* T(i) = S(i+1)·Gi, and S(i) = Di⁻¹ + T(i)ᴴ·Gi, for i = 20 down to 0

Only S(i+1) and T(i) are live at any time. The real diagonal entries s(i)[k] = Re S(i)[k][k]
are written to ``u_piv`` and feed the bias stage.

Bias, SINR and LLRs
-------------------

Both fields share s, so each pair (i, k) needs one bias computation:

* u = σ²·s, the MMSE bias gain β = 1 − u, and the corrected estimate x̂ = x/β
* SINR = β/u

The demapper is Gray-mapped max-log. Each of the I and Q parts z of x̂ gives the LLRs below,
with the constellation normalised to unit energy (a = 1/√2 for QPSK, levels ±a and ±3a with
a = 1/√10 for 16QAM). A positive LLR means that bit 0 is the more likely.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bit
     - LLR
   * - QPSK
     - 4a·SINR·z
   * - 16QAM sign
     - 4a·SINR·z for \|z\| ≤ 2a, else 8a·SINR·(z − a·sgn z)
   * - 16QAM amplitude
     - 4a·SINR·(2a − \|z\|), bit 0 on the inner levels

The LLRs are then scaled by the LLR scale of the slot's configuration, rounded, and saturated
to 5 bits (−15 to +15). QPSK fills two LLR fields of the output word and 16QAM four.

.. include:: numerics.rst


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - role
   * - input loader
     - ``jd_loader``
     - Accepts the ``ce_`` stream, frames slots on ``ce_first``, counts words against K,
       writes y to port A of ``u_mf0`` and ``u_mf1`` and R0, R1 to ``u_inv``, and requests the
       configuration snapshot when it accepts a header.
   * - MAC array
     - ``jd_mac_array``, ``jd_mac_lane``
     - LANES complex lanes. A lane multiplies in two pipeline stages and accumulates with a
       one-cycle feedback. The lanes give separate outputs or split one dot product through an
       adder tree. A 32-entry vector buffer (one row of 16 for each field) holds the broadcast
       operand.
   * - reciprocal square root
     - ``jd_rsqrt``
     - Table seed and one Newton step, fixed latency, one result a cycle. It serves the pivots
       during factorization and the reciprocals of the bias stage.
   * - sequencer
     - ``jd_sequencer``
     - Microcoded loops for factorization, substitution and recursion, the addresses of every
       macro port it owns, the block exponents and the slot schedule.
   * - bias/SINR stage
     - ``jd_bias_sinr``
     - β, 1/β and the SINR for each symbol, from s and the x of both fields.
   * - demapper
     - ``jd_demapper``
     - LLRs, LLR scale and saturation, one word per symbol into ``u_llr0`` or ``u_llr1``.
   * - output
     - ``jd_llr_out``
     - Reads the LLR buffers in order and drives the ``llr_`` link with the first and last
       marks of the slot.
   * - register ring
     - ``jd_ring``
     - Ring node on ``clk_ring``, staged and committed configuration, status, and both
       handshakes into ``clk_jd``.
   * - wrappers
     - ``jd_sram_1p``, ``jd_sram_2p``, ``jd_clock_gate``, ``jd_sync``, ``jd_reset_sync``
     - The only places where kit cells and macros are instantiated.

Two rules of the architecture are fixed. The MAC accumulate feeds back in one cycle. A
recursion step, from operand issue to a result that the next step can use, takes at most
8 cycles. This covers one column of the scalar Cholesky (pivot, reciprocal square root and
scaling) and one block-row hand-over in substitution and recursion. The Cholesky column meets
it only because rounded lane results go straight into the vector buffer rather than back
through a factor bank.

There are always four factor banks, and column c of every stored matrix is in bank c mod 4, so
up to four consecutive columns are read from four different banks in one cycle. LANES can
therefore be 3 or 4. Five lanes would put two lanes on one bank in every group of columns and
need either a column buffer in every lane or an eleventh macro, so five is excluded. At three
lanes a K = 16 slot takes 83,051 cycles (83,048 as the first slot after ``rst_jd_n``), over the
budget, so LANES = 4. The first synthesis
counts the block at both values, and the schedule below recomputes the budget.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - instance
     - macro
     - role
   * - ``u_mf0``, ``u_mf1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Matched-filter outputs, one field each (352 words). Port A is written by the loader.
       Port B reads y and writes w, v and x in place.
   * - ``u_fb0`` to ``u_fb3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Factor banks. Gi, Di⁻¹ and the scratch triangles Ci and Xi of the four stored rows,
       column c in bank c mod 4, at most 496 words in any bank.
   * - ``u_piv``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Pivot reciprocals of the four factor rows, σ², and the 352 diagonal entries s.
   * - ``u_inv``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Source of the broadcast operand. R0 and R1 during factorization, then S(i+1) and T(i)
       during recursion.
   * - ``u_llr0``, ``u_llr1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - LLR buffers, one field each, six LLR fields a word. The demapper writes port A and
       ``jd_llr_out`` reads port B.

Block exponents are held in registers. Every macro is wrapped in ``jd_sram_1p`` or
``jd_sram_2p`` with its BIST inputs inactive, ``A_DLY`` and ``B_DLY`` tied to 1 as the kit
requires, and the bit masks at all ones, since every write is a full word. Read data leaves the
macro one cycle after the access and is captured in a register at the macro's pins with no logic
in between (see the read path budget under Timing).

The two-port macros have no conflict handling between their ports. The schedule never lets both
ports of one macro access the same address in one cycle. The loader and the sequencer never
work on the matched-filter memories at the same time, and the demapper writes a slot's LLRs
only after ``jd_llr_out`` has drained the previous slot.

The memory map, the assignment of every phase to lanes and banks, and the recomputed slot
budget follow.

.. include:: schedule.rst


Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - clock
     - period
     - drives
   * - ``clk_jd``
     - 8.138 ns (122.88 MHz)
     - Datapath, sequencer, loader, output, all ten macros, and the ``clk_jd`` half of both
       handshakes.
   * - ``clk_ring``
     - 50 ns (20 MHz)
     - Ring node, configuration and status registers, and the ``clk_ring`` half of both
       handshakes.

The two clocks are asynchronous to each other. In the shift mode both run at 40 ns (25 MHz
target), with ``scan_en`` and ``test_mode`` high. Both clock pins are on the west edge. The
macros' clock pins are taken from the ``clk_jd`` tree about 0.5 ns ahead of the register
leaves. The final advance is set from the read-path slack measured in the first routed run.

Resets
------

``rst_jd_n`` and ``rst_ring_n`` are active low. Each is asserted asynchronously and released
through a ``jd_reset_sync`` (two flip-flops) clocked by its own domain. In ``test_mode`` the
synchroniser is bypassed and the pin drives the domain's reset directly, so that the tester
controls it during scan.

No port accepts a transfer while the logic behind it is in reset, so ``ce_ready`` and
``llr_valid`` are low during ``rst_jd_n``. The ring node's forwarding register has no reset,
so during ``rst_ring_n`` the node passes ring words through unchanged and answers none. What a
reset of one domain alone does to the other domain is specified in the interface specification.

Each reset must be asserted for at least 200 ns with both clocks running. A reset drops its
own half of each handshake at once. The other domain needs up to four edges of its own clock
(three to synchronise the change and one to answer it) before the handshake is idle again,
which is at most four ``clk_ring`` periods. A new request after the reset therefore never meets
a stale acknowledge.

Crossings
---------

Exactly two four-phase request and acknowledge handshakes cross between the clocks, each with a
two-flop ``jd_sync`` on the request and on the acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - handshake
     - direction
     - started by
     - held word
   * - configuration snapshot
     - ``clk_ring`` to ``clk_jd``
     - The loader accepting a header (``ce_first``).
     - Committed configuration and commit count, loaded on the ring side when it accepts a
       new request.
   * - status
     - ``clk_jd`` to ``clk_ring``
     - The ring side, repeatedly.
     - Status word, loaded on the ``clk_jd`` side when it accepts a new request.

The held words have no reset and change only when their own side accepts a new request, so a
reset of either domain can never alter a word that the other domain is capturing. The ring side
holds the snapshot while the acknowledge is high, so a ring write during a slot applies from
the next slot.

The request and acknowledge bits are synchronisers, and the held words are qualified by them.
The held words are bounded with ``set_max_delay -ignore_clock_latency`` of 8.0 ns and have no
hold check. A word is stable before its qualifier is raised, and it is captured at least two
edges of the capturing clock after the qualifier is first sampled. Because 8.0 ns is shorter
than one ``clk_jd`` period, the word has always settled when it is captured. The reset pins
reach only the reset synchronisers, and ``scan_en`` and ``test_mode`` are static in the
functional mode. Nothing else crosses.


Test and clock gating
=====================

Scan
----

The block has full scan with eight chains. The scan ports are declared in the RTL
(``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``), with the outputs tied low
until the flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - chains
     - clock
     - content
   * - 0 to 6
     - ``clk_jd``
     - Every ``clk_jd`` flip-flop, gated or not, in chains of equal length (about 620 each,
       from the planned 4,500 scan flip-flops).
   * - 7
     - ``clk_ring``
     - Every ``clk_ring`` flip-flop.

No chain mixes clocks, so no lockup latch is needed. No chain ends on the first stage of a
``jd_sync`` or ``jd_reset_sync``, because the first stage may only feed the second stage.
Flip-flops without a reset (the ring's forwarding register and the held words) are scanned like
the others. In ``test_mode`` the reset synchronisers are bypassed. At 25 MHz one chain load
takes about 25 µs.

Clock gating
------------

Clock gates are ``jd_clock_gate`` around sg13g2_slgcp_1, a latch-based gate with a test enable.
Their test enable is ``scan_en``, so every gated register shifts.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - gated
     - clock runs while
   * - each MAC lane
     - the schedule uses the lane
   * - ``jd_loader``
     - a slot is being loaded or discarded
   * - ``jd_bias_sinr``
     - it holds a symbol
   * - ``jd_demapper``
     - it holds a symbol

The sequencer, the reciprocal square root, the output, the ring node and the synchronisers run
on free clocks. The macros are idle without a clock gate because their memory enable is low.


Floorplan
=========

Arrangement
-----------

The arrangement follows the data flow. The factor banks feed the MAC lanes every cycle, the
wide links enter and leave at the south edge, and everything between them passes a corridor
in the south centre.

* North row: ``u_fb0`` to ``u_fb3`` side by side, 40 µm apart, against the north edge, pins
  facing south. Lane n of the MAC array sits directly under bank n, so the bank read buses stay
  in the north band. The reciprocal square root, the vector buffer and the sequencer fill the
  rest of the band.
* South-west corner: ``u_mf0`` against the south and west edges with its pins facing north,
  and ``u_mf1`` above it with its pins facing south, leaving a 100 µm channel between the pin
  edges. ``u_inv`` sits 40 µm above ``u_mf1``, flush with its east edge, pins facing north to
  the MAC band. The loader sits at the east mouth of the pair, next to the ``ce_`` pins.
* South-east corner: ``u_llr1`` against the south and east edges and ``u_llr0`` above it, in
  the same way, with ``u_piv`` above them, flush with their west edge, pins facing north.
  ``jd_llr_out`` sits at the west mouth of the pair, next to the ``llr_`` pins.
* South centre: a corridor free of macros from the south edge to the MAC band. It holds the
  bias/SINR stage and the demapper by the ``llr_`` pins and carries every signal between the
  south edge and the MAC band. In ``base`` it keeps about 20% extra whitespace (a partial
  placement blockage) for the 64QAM logic.
* West edge, beside ``u_inv`` and under the west end of the MAC band: the ring node, the
  synchronisers, and the clock and reset entry.

Pins facing south means the macro's own orientation (R0), since the kit's macros have all their
signal pins on one long edge. Pins facing north is the mirror about the x axis (MX).

In the pin channel of the matched-filter pair, rows come back to within 10 µm of both pin
edges, so that the drivers and capture registers of the SRAM pins stand next to them. Both
macros' pin nets leave the channel along it on Metal3 and Metal5, so a partial placement
blockage of 50% over the channel keeps other logic out of it during global placement, and is
dropped before legalisation. Without it, the channel's rows held 51 to 74% cell area after the
clock tree, and global routing overflowed at its east end (run s27); with it, they held 14 to
33% once placed (run s28). The LLR
pair's channel has no rows. It is closed at the east edge, and with rows there placement put
unrelated logic deep inside it, whose nets were then routed round ``u_llr0``.

::

   +------------------------------------------------------------------------+
   |   +--------------+ +--------------+ +--------------+ +--------------+  |
   |   |    u_fb0     | |    u_fb1     | |    u_fb2     | |    u_fb3     |  |
   |   +-----pins-----+ +-----pins-----+ +-----pins-----+ +-----pins-----+  |
   |        lane 0           lane 1           lane 2           lane 3       |
   |           reciprocal square root, vector buffer, sequencer             |
   |                                                                        |
   |  ring     +-----pins-----+                   +-----pins-----+          |
   |  sync     |    u_inv     |                   |    u_piv     |          |
   |  clocks   +--------------+     corridor:     +--------------+          |
   +--------------------------+     bias/SINR,    +-------------------------+
   |          u_mf1           |     demapper      |         u_llr0          |
   +-----------pins-----------+                   +-----------pins----------+
   |                    loader                      jd_llr_out              |
   +-----------pins-----------+                   +-----------pins----------+
   |          u_mf0           |                   |         u_llr1          |
   +--------------------------+-ce_ pins-llr_ pins+-------------------------+

Sizes and utilization
---------------------

Utilization is the standard-cell area divided by the core area less the macros and their
halos. Halos are 40 µm around each macro, and where two pin edges face each other the channel
is 100 µm. Only the part of a halo inside the core counts, and overlapping halos count once.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - size
     - area
   * - RM_IHPSG13_1P_512x32_c2_bm_bist (kit's LEF)
     - 416.64 × 191.34 µm
     - 0.0797 mm²
   * - RM_IHPSG13_2P_512x32_c2_bm_bist (kit's LEF)
     - 685.49 × 219.77 µm
     - 0.1507 mm²
   * - six single-port and four two-port macros
     -
     - 1.081 mm²
   * - halos of the arrangement above
     -
     - 0.393 mm²

The halo area is the union of the 40 µm rings inside the core, less the macros. It does not
depend on the core size as long as the macros stay against the edges as above. The 20 µm strip
in the middle of each 100 µm channel is not halo and counts as free area.

The core area that gives a utilization U is::

    A_core = A_cells / U + A_macros + A_halos

and the outline is a 3:2 rectangle with the core inset by 10 µm on every side, so
(W + 20 µm) = 1.5·(H + 20 µm) for a core of W × H. The requirement is 53% for the
synthesised ``qam64`` netlist with its scan flip-flops.

The outline was fixed at RTL freeze. The 64QAM patch did not exist then, so the final netlist's
cell area is the frozen ``base`` netlist's with its scan flip-flops (the floorplan stage of
run s05), scaled by the planned 8% growth. The halo area is that of the real arrangement.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - outline at RTL freeze
     - value
   * - ``base`` cell area with scan flip-flops (79,547 cells before scan)
     - 1.150 mm²
   * - final netlist, 1.08 × base
     - 1.242 mm²
   * - macros, halos
     - 1.081 mm², 0.397 mm²
   * - core W × H
     - 2,406.24 × 1,595.16 µm
   * - die W × H (core inset 10.08 µm in x and 11.34 µm in y)
     - 2,426.76 × 1,617.84 µm
   * - free area (core less macros and halos)
     - 2.361 mm²
   * - utilization of the final netlist / of ``base``
     - 52.6% / 48.7%
   * - corridor between ``u_mf0`` and ``u_llr1``
     - 1,035 µm
   * - MAC band height, between the halos of ``u_inv`` and the north row
     - 549 µm

The planning estimate was 0.59 mm² of standard cells for ``base`` (31,500 cells), which gave a
core of 2.010 × 1.334 mm. The synthesised design is 2.5 times that count, so the core grew to
the figures above.

The flat netlist of the flow has 80,063 cells without buffers and 6,412 flip-flops (RTL of
commit eeaca08). Synthesised with the same script but without flattening (``make unit-cells``),
the units hold the cells below. The sum is higher than the flat count, since optimisation across
unit boundaries is lost, and buffers are left out of both counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - cells
     - share
     - flip-flops
   * - ``jd_mac_lane``, four lanes
     - 42,688
     - 48.3%
     - 1,856
   * - ``jd_mac_array`` without lanes (vector buffer, operand selects, accumulators)
     - 18,568
     - 21.0%
     - 1,396
   * - ``jd_sequencer``
     - 10,353
     - 11.7%
     - 1,395
   * - ``jd_bias_sinr``
     - 5,732
     - 6.5%
     - 727
   * - ``jd_demapper``
     - 4,369
     - 4.9%
     - 232
   * - ``jd_rsqrt``
     - 4,129
     - 4.7%
     - 168
   * - ``jd_ring``, ``jd_llr_out``, ``jd_loader``, synchronisers, clock gates and top
     - 2,511
     - 2.8%
     - 687
   * - total
     - 88,350
     - 100%
     - 6,461

The lanes and the array are 69% of the logic. Each lane holds a complex multiply of two 16-bit
complex operands (four 16 × 16 products), its 40-bit accumulators, the initial-value path and
the shifting, rounding and saturating write-back, about 10,700 cells a lane. The planning
estimate gave no split by unit, so only the total can be compared with it.

The flow snaps the core to the row (3.78 µm) and site (0.48 µm) grid. The 64QAM logic adds
about 0.05 mm², and 20% whitespace over the corridor keeps about 0.09 mm² for it.

Pins
----

The wide links are on the south edge, and the ring, clocks, resets and test pins on the west
edge. The north and east edges have no pins. Each edge's pin order is the neighbours' port order
and is given as a table in the interface specification (bit 0 westmost on the south edge and
southmost on the west edge). The flow places the pins from that table.

The macros block Metal1 to Metal4 up to the core edge, so south pins can only sit in front of
the corridor, and west pins only above ``u_mf1``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 20 10 10

   * - edge
     - pins
     - usable span
     - space per pin
     - layer
     - pitch
   * - south
     - 85: ``ce_`` 51 (48 data, ``ce_valid``, ``ce_first``, ``ce_ready``) in the west part,
       ``llr_`` 34 (32 data, ``llr_valid``, ``llr_ready``) in the east part
     - 1,035 µm of the 2,427 µm edge
     - 12.2 µm (28.6 µm over the whole edge)
     - Metal2
     - 4.8 µm
   * - west
     - 56: ring 34, clocks 2, resets 2, scan 18
     - 781 µm of the 1,618 µm edge
     - 13.9 µm (28.9 µm over the whole edge)
     - Metal3
     - 4.2 µm

At a pitch of ten routing tracks, the ``ce_`` group is 245 µm long and starts 40 µm east of
``u_mf0``, and the ``llr_`` group is 163 µm long and ends 40 µm west of ``u_llr1``. Together they
take 39% of the corridor's width. The west group is 235 µm long and starts 40 µm above
``u_mf1``, beside the ring node.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - Standard-cell rails in every row.
   * - Metal4
     - vertical
     - The macros' own supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
   * - Metal5
     - horizontal
     - Straps across each macro, crossing every Metal4 supply pin. 2.2 µm wide, one VDD and
       one VSS strap every 37.8 µm.
   * - TopMetal1
     - vertical
     - Straps across the whole core, 2.2 µm wide, a VDD and VSS pair every 75.6 µm. They are the
       block's supply pins.
   * - TopMetal2
     -
     - None. It belongs to the chip.

The rails join every TopMetal1 strap that they cross through a via stack, and the Metal5 straps
join the macros' Metal4 pins below and the TopMetal1 straps above. ``VDD!`` and ``VDDARRAY!``
are both connected to VDD. Over a macro, Metal5 is the only signal layer, and its straps use
about 14 of every 90 tracks (16%), so well over half of its tracks stay free.

Static IR drop stays within 3% of the supply on each of VDD and VSS, measured from the block's
TopMetal1 pins. The analysis feeds the grid where the chip's TopMetal2 grid will land on those
pins. The chip's TopMetal2 grid over the block is specified as horizontal straps, one VDD and one
VSS strap every 75.6 µm: the VDD straps centred 18.9 µm above the core's lower edge and every
75.6 µm above that, the VSS straps 37.8 µm above each VDD strap. Each crossing of such a strap
with a TopMetal1 pin of the same net is one feed point, in the middle of the pin's width: 21
straps of each net cross the 32 pins of each net, which gives 672 feed points a net. The
sign-off configuration lists them (``signoff/jd.sources.toml``, written from the power grid by
``scripts/power_sources.tcl``; ``make power-sources`` fails when the grid no longer gives the
listed points). The chip's own drop to the TopMetal1 pins adds to the block's, so the chip's
budget must leave room for these 3%.

Until the workload run gives the power, we plan with 100 mW (about 83 mA at 1.2 V). The ten
macros take at most 59 mW if every one is accessed in every cycle (47.6 µW/MHz each by the kit's
datasheet), and we allow 40 mW for the logic. Each of the 26 TopMetal1 strap pairs then carries
about 3.2 mA. Fed every 75.6 µm, a strap drops well under 1 mV. Fed from one end only, it would
drop about 20 mV (1.7%), so the chip must cross the block with TopMetal2 rather than feed it from
one side.


Timing
======

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - value
   * - ``clk_jd``, functional mode
     - 8.138 ns (122.88 MHz)
   * - ``clk_ring``, functional mode
     - 50 ns (20 MHz), asynchronous to ``clk_jd``
   * - shift mode
     - both clocks 40 ns (25 MHz), ``scan_en`` and ``test_mode`` high
   * - setup
     - slow_1p08V_125C with maximum RC, 5% on-chip variation, early and late, on cells and nets
   * - hold
     - slow_1p08V_125C and fast_1p32V_m40C (minimum RC), 5% on-chip variation
   * - clock uncertainty
     - 0.25 ns for setup, 0.05 ns for hold, every clock in both modes
   * - ``ce_`` port budget
     - 3.3 ns outside the block on inputs and on ``ce_ready``, minimum 0 ns
   * - ``llr_`` port budget
     - 3.7 ns outside the block on outputs and on ``llr_ready``, minimum 0 ns
   * - ``ring_`` port budget
     - 20 ns on ``clk_ring``
   * - scan ports in the shift mode
     - 20 ns
   * - port drive and load
     - sg13g2_buf_2 driving every input, 10 fF on every output
   * - reset pins and the held words of the crossings
     - ``set_max_delay`` of at most 8.0 ns, no hold check

Port budgets count from the mean clock arrival at the block's registers. The macros' fast
Liberty is characterised at −55 °C and is the view used in the fast corner.

Clock budget
------------

The clock tree must stay within the figures below on the routed database with its extraction.
Insertion is the latest clock arrival at a register, skew the spread of arrivals over the
edge-triggered registers of one clock, and the SRAM advance how far each macro clock pin leads
the register mean. ``make clock-budget`` measures them one corner a session and fails on any
figure over its limit.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock, corner
     - insertion
     - skew
     - SRAM advance
     - clock net fanout
   * - ``clk_jd``, slow
     - 2.2 ns
     - 0.25 ns
     - 0.35 to 0.65 ns
     - 8
   * - ``clk_jd``, fast
     - 1.2 ns
     - 0.15 ns
     - 0.10 to 0.40 ns
     - 8
   * - ``clk_ring``, slow
     - 1.0 ns
     - 0.25 ns
     -
     - 8
   * - ``clk_ring``, fast
     - 0.5 ns
     - 0.15 ns
     -
     - 8

The skew limit at slow equals the setup uncertainty that the constraints take from every path.
The port budgets count from the mean arrival, so the insertion limit bounds what the neighbours
must allow for. The advance is centred on the 0.5 ns of the SRAM read path below. Its upper end
limits the time that the early macro clock takes from the paths into the macro inputs, and its
lower end leaves the two-port read path at least
0.96 ns for the wire and skew. The fanout of 8 is the kit's Liberty limit.

On the routed s08b the tree missed this budget: insertion 2.73 ns and skew 0.54 ns at slow, skew
0.26 ns at fast, and SRAM advances of 0.66 to 0.77 ns at slow. Run s11 rebuilt the tree stage
with cloned gates near their registers and balanced branches, which is the tree stage of the
chain since then. After the tree of run s13: insertion 1.946 ns, skew 0.301 ns and advances of
0.460 to 0.507 ns at slow; 0.854 ns, 0.138 ns and 0.201 to 0.239 ns at fast. The skew at slow
misses its limit. On the final databases of run s15 (base) and q03 (64QAM revision), and of the
release runs s16 and q04, which give the same figures, the skew is 0.367 ns and 0.352 ns at slow, with insertion up to 2.079 ns and 2.083 ns; the revision's later
register mean leaves three SRAM clocks up to 0.670 ns ahead. The latest registers of s16
(2.047 to 2.079 ns) are region 0's leaves in the matched-filter pin channel: their buffer stands
north of ``u_mf1``, no routing layer crosses an SRAM from north to south, and the router goes round
the macro. A fourth attempt (runs s17 and s18) gave the pin channels regions of their own, which
took that detour out, and balanced the leaves once more in the tree stage and on the routed
extraction in the ECO; the skew stayed at 0.289 and 0.301 ns after the ECO and setup fell below
zero, so the flow of release 1.0 was kept. The item stands in the pending list after four
attempts.

On the routed s13 the budget read an insertion of 2.351 ns and a skew of 0.701 ns at slow
(0.349 ns at fast): two registers of ``u_sequencer.mf0_data`` hang below one balance buffer of
the tree stage that drives registers up to 350 um apart. The ECO gives each register later
than 0.15 ns after the mean below such a buffer a buffer of its own beside its clock pin, fed
from the net in front of the balance buffer, while that net stays within the fanout limit
(``flow/eco.tcl``, clock trim; on the s13 extraction 2.351 to 1.778 ns and 2.215 to 1.779 ns).

Registers delayed on purpose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO on the routed database (``flow/eco.tcl``) may put buffers in series in front of the
clock pin of a register that still misses setup, one buffer at a time, while the register's own
outgoing paths keep 0.3 ns of setup slack and its inputs keep the hold margin of 0.05 ns at both
corners. On s13 the last misses were such registers: clocked about 0.3 ns before the registers
that launch into them, with 3.6 to 6.6 ns of slack on their outgoing paths. The buffers are named
``useful_skew_*``. The clock budget leaves these registers out of the insertion and skew above,
lists them, and fails if one arrives more than 0.6 ns (slow) or 0.3 ns (fast) after the insertion
limit.

SRAM read path
--------------

At the slow corner the macro's clock-to-output takes most of the period, so a read port feeds a
register at the macro with no logic in between. The figures are the kit's Liberty
(RM_IHPSG13_1P_512x32_c2_bm_bist and RM_IHPSG13_2P_512x32_c2_bm_bist, slow_1p08V_125C), at
0.107 ns clock transition and 5 fF load, rising output. The kit's datasheets give the same
clock-to-output (6.45 ns and 6.62 ns).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - slow corner, ns
     - 1P
     - 2P
   * - clock-to-output
     - 6.43
     - 6.61
   * - late derate of 5%
     - 0.32
     - 0.33
   * - setup uncertainty
     - 0.25
     - 0.25
   * - setup of the capturing scan flip-flop (sg13g2_sdfrbpq_1)
     - 0.34
     - 0.34
   * - left of 8.138 ns for the wire and clock skew
     - 0.80
     - 0.61
   * - the same with the macro clock 0.5 ns early
     - 1.30
     - 1.11

Over the whole table (clock transition up to 0.6 ns, load up to 64 fF) the clock-to-output
reaches 6.69 ns (1P) and 6.86 ns (2P), so the clock pins need sharp edges and the output a short
wire. At the fast corner (fast_1p32V_m55C) it is 2.36 ns and 2.41 ns, so the capture register
has no hold risk.

The macro inputs are the other way round. Their setup is small, but their hold requirement is
largest at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - input, ns
     - setup, slow
     - hold, slow
     - hold, fast
   * - address
     - −0.60
     - 0.85 (up to 1.38)
     - 0.34
   * - write data, bit mask (1P / 2P)
     - −0.68 / −0.80
     - 0.85 / 0.98 (up to 1.08 / 1.20)
     - 0.32 / 0.36
   * - memory, read and write enables
     - 0.45 (up to 0.97)
     - 0.41 (up to 0.94)
     - 0.19

Figures in brackets are the table's largest, at slow input transitions. An early macro clock
helps the read path and the input hold together. At 0.5 ns it covers the input hold at the fast
corner for ordinary transitions, but not every input at the slow corner, so hold repair runs at
both corners. With the early clock, about 6.9 ns of the period is left for the logic and wires
in front of the macro inputs.


The 64QAM revision
==================

The ``qam64`` revision adds 64QAM demapping: two more LLRs per symbol and wider SINR scaling,
about 8% more logic. It is built as an ECO on the ``base`` database. The RTL and test changes
are a patch that the build applies to a copy, and the ``qam64`` flow starts from the ``base``
floorplan (outline, pins, macros and power grid). Its sign-off configuration has the same
limits, with the pins, the pin order and the outline frozen. A script compares the pin shapes
and the macro placement of the two layouts, which must match exactly.

The 64QAM enable is bit 1 of the ring's CONTROL register. It reads 0 in ``base``. With the
bit cleared, ``qam64`` demaps every modulation code as ``base`` does, and the whole ``base``
regression, run on ``qam64``, must give bit-identical LLRs. With the bit set, modulation codes
``10`` and ``11`` select 64QAM and fill all six LLR fields of the output word.
