=================================
64QAM revision (``qam64``)
=================================

The ``qam64`` revision adds 64QAM to the demapper. A 64QAM symbol gives six LLRs, three for
each of I and Q, and they fill all six 5-bit fields of the LLR word that ``base`` already writes
per symbol and field. The bias stage gains a third gain constant, a second threshold constant and
one more bit of shift, and the demapper gains the 64QAM metrics. The engine keeps its steps, its
schedule and the formats of the numerics section in every slot (Q10). The ring gets a writable
enable bit, CONTROL[1], which is taken into the snapshot of each slot like the rest of the
configuration. The loader, the macros and the ``llr_`` link are unchanged.

This note is the specification of that change. The bit-exact reference is ``model/jd_model.py``
with the revision's model patch (``qam64_metrics`` and the 64QAM branches of ``bias_sinr`` and
``demap``). The RTL is a patch in ``eco/`` on ``base``, built in the same outline with the same
pins and macros.

We number the decisions (Q1 to Q10) so that the patch, the bench and the review can refer to them.


Constellation and labels
========================

**Q1.** A 64QAM symbol has the levels ±a, ±3a, ±5a and ±7a on each of I and Q, with
a = 1/√42 for unit mean energy. Each component carries three Gray-labelled bits: the sign, the
amplitude (inner four levels or outer four) and the middle bit (bit 0 on ±3a and ±5a). This
extends the 16QAM convention of the numerics section, where bit 0 is the positive sign and the
inner amplitude.

.. list-table::
   :header-rows: 1

   * - level / a
     - −7
     - −5
     - −3
     - −1
     - +1
     - +3
     - +5
     - +7
   * - sign
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
   * - amplitude
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - middle
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1

Neighbouring levels differ in one bit. The 64QAM mapping of the 1.28 Mcps option is given in
3GPP TS 25.223, Spreading and modulation (TDD), section 5A.2.4 (64QAM modulation), as a table
from six consecutive bits to complex symbols. We did not have the symbol values of that table
when this note was written, so the level assignment above is assumed. It must be checked
against that section before the HARQ side fixes its bit order. If the standard labels a bit the
other way, the fix is a sign change of that field in the demapper, and if it orders the six
bits differently, only the field order of the table under Q5 changes. Neither affects the
widths or the schedule.


Max-log metrics
===============

**Q2.** With z the I or Q part of x̂ and m = \|z\|, the max-log LLRs of the three bits are:

.. list-table::
   :header-rows: 1

   * - bit
     - LLR
   * - sign
     - 4a·SINR·z for m ≤ 2a, 8a·SINR·(z − a·sgn z) for 2a < m ≤ 4a,
       12a·SINR·(z − 2a·sgn z) for 4a < m ≤ 6a, 16a·SINR·(z − 3a·sgn z) above
   * - amplitude
     - 8a·SINR·(3a − m) for m ≤ 2a, 4a·SINR·(4a − m) for 2a < m ≤ 6a,
       8a·SINR·(5a − m) above
   * - middle
     - 4a·SINR·(2a − \|m − 4a\|)

In the integer form of the numerics section, ``X = P * c`` is the metric of 4a·SINR·z and
``T = P * t`` that of 4a·SINR·2a, now with a = 1/√42. All metrics are exact sums of
``X`` and multiples of ``T``:

.. code-block:: text

   m = |X|
   outer(m) = m                  m <= T
            = 2m - T             T < m <= 2T
            = 3m - 3T            2T < m <= 3T
            = 4m - 6T            m > 3T
   sign      = outer(m) for X >= 0, -outer(m) for X < 0
   amplitude = 3T - 2m           m <= T
             = 2T - m            T < m <= 3T
             = 5T - 2m           m > 3T
   middle    = T - |m - 2T|

Each metric is continuous in m, so a value exactly on a region boundary gives the same metric
in either region, and the RTL may compare with ``<`` or ``<=``. The sign metric is formed as a
signed value and then rounded, as in 16QAM, because ``L(-M)`` and ``-L(M)`` differ on ties. Each
metric becomes an LLR by the rounding and clamp ``L(M)`` of the numerics section, with the
64QAM shift of Q3.

The model test checks these formulas exactly: eight times each metric equals the difference of
the two smallest squared distances, over the levels of each label value, in integers, for about
636,000 pairs of ``X`` and ``T`` including every region boundary and its neighbours.


Gain, threshold and shift
=========================

**Q3.** The bias stage keeps ``u``, ``beta``, ``n``, ``r`` and ``g`` exactly as in ``base``, with
the exponent F of the numerics section, as in ``base``. For a 64QAM code it uses a gain constant one bit larger
than round(2¹⁸·a/4), and a shift one larger:

.. code-block:: text

   c    = (m * 20225 + 128) >> 8           20225 = round(2^19 a/4), a = 1/sqrt(42)
   P    = (c * g) >> 15
   t    = (beta * 20225 + 2^18) >> 19      20225 = round(2^16 * 2a), 2a beta at f = -12
   T    = P * t
   h    = 28 - e - 2n                      7..28

With round(2¹⁸·a/4) = 10,112, the scale of the other two constants, ``P`` would keep only 11
bits at the smallest gain (``m`` = 128, ``g`` = 8192). The extra bit gives 64QAM the same gain resolution as 16QAM.
The real gain is still ``P * 2^(12-h) = (a/4) LLR_SCALE / u``; its worst relative error over
4,000 random draws is 4.2e-4 (5.1e-4 for QPSK and 16QAM).

**Q4.** The worst cases below were found by running ``bias_sinr`` over every ``u`` from 1 to
32,256 at the largest gain mantissa, for each modulation, with full-scale components (−32,768
and 32,767). The largest values do not all come from the largest SINR:

.. list-table::
   :header-rows: 1

   * - ``u``
     - ``v``
     - ``r``
     - ``g``
     - ``P`` (64QAM, LLR_SCALE 0xFF)
     - ``h``
   * - 1
     - 16,384
     - 23,170
     - 16,383
     - 10,072
     - 7 (at ``e`` = 7)
   * - 2, 8, ..., 8,192
     - 8,192
     - 32,767 (saturated)
     - 32,766
     - 20,144
     -

So ``u`` = 1 gives the largest real gain and the smallest shift, ``u`` = 2 the largest ``P``
and ``T`` (``t`` = 1,264, T = 25,462,016), and ``u`` = 8,192 the largest metric, where
``t`` = 948 and \|metric\| = 4 · 20,144 · 32,768 − 6 · 19,096,512 = 2,525,735,296.

.. list-table::
   :header-rows: 1

   * - quantity
     - QPSK
     - 16QAM
     - 64QAM
     - width in ``base``
   * - gain constant
     - 46,341
     - 20,724
     - 20,225
     - 16 bits
   * - ``P``, largest
     - 46,157
     - 20,641
     - 20,144
     - ``demap_gain``, 16 bits
   * - ``t``, largest
     - 2,590
     - 2,590
     - 1,264
     - 12 bits
   * - ``T``, largest
     - not used
     - 53,460,190
     - 25,462,016
     - ``demap_threshold``, 27 bits
   * - largest multiple of ``T`` in a metric
     -
     - T
     - 6T = 152,772,096 (28 bits)
     -
   * - largest \|metric\|
     - 1,512,472,576
     - 1,312,623,113
     - 2,525,735,296
     - 34 bits signed
   * - bits of the metric, signed
     - 32
     - 32
     - 33
     -
   * - shift ``h``
     - 6 to 27
     - 6 to 27
     - 7 to 28
     - ``demap_shift``, 5 bits

So the wider scaling is one more bit of shift, the larger multiples of ``T`` (up to 6T), and
metrics that need 33 signed bits where ``base`` needs 32. The bound is
4 · 20,144 · 32,768 = 2,640,314,368 < 2³². Every port between the bias stage and the demapper
keeps its width, as does the 34-bit metric register. The multiples 2T, 3T, 5T and 6T can be
formed in the demapper's product stage, since ``demap_threshold`` is held for the four cycles
of a symbol. The metric 3m − 3T still needs 3X, which the metric stage does not have today.
Either the product stage forms a third pair of partial products (3P × c), or the metric stage
adds X and 2X of both partial-product halves and ∓3T. That is five addends, so three levels of
carry-save adders ahead of the adder, where ``base`` has one.

A 64QAM demapper written from Q2 to Q5 and synthesized with the flow's yosys and ABC commands
(slow library, 8.138 ns) reaches the metric registers 0.48 ns later than the ``base`` demapper
(5.178 ns against 4.695 ns, without wires). The same path in the routed ``base`` run s08b has
+0.835 ns of slack, so about +0.35 ns is left if the delay carries over. The metric path is
timed in the first ``qam64`` synthesis, and the extra register stage of Q8 is the fallback.


LLR word
========

**Q5.** One word is written per symbol and field, at the same address as in ``base``. Field j is
in bits 5j+4 to 5j, two's complement, −15 to +15. Bits 31 and 30 are written as 0, and
``jd_llr_out`` sets them to the last and first word of the slot, as it does now. The layout of
QPSK and 16QAM is exactly that of the interface specification.

.. list-table::
   :header-rows: 1

   * - modulation
     - field 0 (4:0)
     - field 1 (9:5)
     - field 2 (14:10)
     - field 3 (19:15)
     - field 4 (24:20)
     - field 5 (29:25)
   * - QPSK
     - I sign
     - Q sign
     - 0
     - 0
     - 0
     - 0
   * - 16QAM
     - I sign
     - Q sign
     - I amplitude
     - Q amplitude
     - 0
     - 0
   * - 64QAM
     - I sign
     - Q sign
     - I amplitude
     - Q amplitude
     - I middle
     - Q middle

A positive LLR means that bit 0 is the more likely.

For 64QAM, fields 0 to 5 carry the six bits of the pattern of TS 25.223, section 5A.2.4, in the
order I sign, Q sign, I amplitude, Q amplitude, I middle, Q middle, with the labels of Q1 and the
matched-filter outputs taken unturned. Both the order and the labels are assumed (Q1), and must be
checked against that section before the HARQ side fixes its bit order. QPSK and 16QAM are given
under the LLR word table of the numerics section.


Enable bit
==========

**Q6.** The enable is bit 1 of CONTROL (ring address 0x02).

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - ``base``
     - ``qam64``
   * - REVISION (0x01)
     - 15:0
     - 0x0001
     - 0x0002
   * - CONTROL (0x02)
     - 1, qam64_enable
     - reads 0, writes ignored
     - staged, reset 0, read back from the staged set

* The bit is staged and committed with the rest of the configuration. ``rst_ring_n`` returns the
  staged and committed bits to 0, and ``rst_jd_n`` returns the ``clk_jd`` copy to 0, as for every
  configuration field.
* It travels in bit 41 of the snapshot word, which ``base`` already carries as 0, and is
  captured with the slot's header like the modulation codes. A COMMIT during a slot changes it
  from the next slot, and APPLIED shows which commit a slot used.
* With the bit set in the slot's snapshot, codes 10 and 11 are 64QAM. Codes 00 and 01 stay QPSK
  and 16QAM.
* With the bit clear, codes 10 and 11 are 16QAM, as in ``base``. Nothing is counted or flagged,
  because an event here would change the EVENTS reads of the ``base`` regression.

**Q7.** Rule for identical LLRs. A slot is a 64QAM slot when its snapshot has CONTROL[1] set and
at least one of its K codes has modulation 10 or 11. The bias stage and the demapper read the
enable bit and the codes, and the engine does not read them. For every other slot:

* every value of the engine and the exponent passed to the bias stage are those of ``base``;
* every code maps as in ``base`` (00 to QPSK, the others to 16QAM);
* the bias stage uses the constants 46,341 and 20,724, the threshold constant 41,449 and
  ``h = 27 - e - 2n``;
* the demapper writes fields 4 and 5 as 0.

Every LLR word of such a slot is the one that ``base`` writes. This covers every slot with the bit
clear, and also slots with the bit set whose codes are all 00 or 01. The model test checks both
on every committed ``base`` slot.

The hand-off comparison is made from the LLR words themselves, because the ``base`` bench passes
words that differ between two runs in two kinds of slot. A slot whose configuration is unknown
(``rst_ring_n`` within SNAPSHOT_WINDOW_NS after its header) is never compared, and a slot with its
header around a COMMIT passes with either the old or the new set. The comparison is therefore
made as follows:

* The bench writes every accepted ``llr_`` word to a file, with the slot number, the word index,
  the data and the configuration that it matched (old, new or unknown).
* The whole ``base`` regression runs on ``base`` and on ``qam64`` with the same runs and seeds,
  and CONTROL[1] stays clear.
* The two files are compared line by line. Any difference fails the comparison, except in a slot
  whose outcome is free, where the two runs may take different configurations. Such slots are
  listed with the choice each run took, and each must match the model for its own choice.

The list and the empty difference are handed over with the regression.


Output rate and slot budget
===========================

**Q8.** The rate does not change with the modulation.

* A slot gives 44K words (704 at K = 16), one per symbol and field, whatever the codes.
* The bias stage takes one symbol every fourth cycle, and the demapper forms all three metrics
  of a component in the cycle where ``base`` forms two, so the 352 symbols of a K = 16 slot still
  take 1,408 cycles.
* The demapper keeps its latency, so a symbol taken in cycle t is written in cycle t + 23.
* The schedule does not depend on the data, so a K = 16 slot with every code 64QAM takes the
  ``base`` figures, 62,560 cycles for the first slot after ``rst_jd_n`` and 62,559 for later
  ones, against the 82,944 of a slot (and 74,650 at 10% margin). That leaves 20,384 cycles.
* ``llr_`` still sends one word a cycle while ``llr_ready`` is high, and the drain of a K = 16
  slot takes 704 cycles.

If timing closure needs one more register stage in the metric path, each stage adds one
cycle to every slot, whatever its codes, so with one stage the figures become 62,561 and 62,560.
The bench fails any unstalled K = 16 slot that does not take exactly the figures it expects, so
they become a parameter per revision (``base`` 62,560 and 62,559). The ``base`` regression on
``qam64`` then runs with the ``qam64`` figures, and the patch states them.


Logic and the corridor
======================

**Q9.** The added logic sits mostly in ``jd_demapper`` and ``jd_bias_sinr``, both in the corridor
beside the ``llr_`` pins. The demapper figures come from synthesis of a 64QAM demapper written from
Q2 to Q5 (``base`` demapper plus the 64QAM metrics), with the flow's yosys and ABC commands. That
demapper gives 0 wrong words against ``jd_model.demap`` on 3,000 random symbols of all three
modulations, and the ``base`` demapper gets 1,016 of them wrong. The other rows are estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
     - flip-flops
   * - ``jd_demapper`` in ``base``
     - 4,760
     - 51,040 µm²
     - 232
   * - ``jd_demapper`` with 64QAM
     - 10,161
     - 106,654 µm²
     - 344
   * - added in ``jd_demapper``
     - 5,401
     - 0.0556 mm²
     - 112
   * - added in ``jd_bias_sinr`` (third scale register and its constant product, threshold
       constant select, shift plus one, modulation decode), estimate
     - about 300
     -
     - 16
   * - added in ``jd_ring`` (CONTROL[1] staged and committed, read multiplexer, REVISION),
       estimate
     - about 20
     -
     - 2

The ``base`` figures agree with ``make unit-cells``, which gives 4,369 cells plus 331 buffers and
50,715 µm² for the demapper. Most of the 112 added flip-flops hold 3T and 5T (29 and 30), the
middle metric (34) and fields 4 and 5 (20).

The change adds about 5,700 cells, 7.1% of the 80,063 cells of the flat ``base`` netlist. The
outline's allowance of 8% (1.08 × 1.150 mm²) is about 6,400 cells, so the margin is only about
600 cells. The area is less tight. The added cells come to about 0.063 mm² with the demapper's
flip-flops as scan cells, against the outline's allowance of 0.092 mm², and the utilization of
the final netlist is (1.150 + 0.063) / 2.361 = 51.4% against the 53% target.

The ``qam64`` flow runs the whole chain from synthesis, as ``base`` does. It starts from the
``base`` floorplan (outline, pins, macros and power grid) and places the patched netlist afresh,
and its ECO rounds work on its own routed database.

The floorplan puts a partial blockage of 80% maximum density over the corridor, from 735.57 to
1,690.40 µm in x and 11.34 to 824.80 µm in y. Measured on the routed ``base`` run s08b (RTL
eeaca08), the corridor holds the following, and the 0.056 mm² of the demapper fits either way:

.. list-table::
   :header-rows: 1

   * - region of the corridor
     - rows
     - logic
     - free
   * - whole corridor, route/final.odb
     - 0.776 mm²
     - 0.394 mm²
     - 0.382 mm² (50.8% density)
   * - whole corridor, route/global.odb
     - 0.776 mm²
     -
     - 50.7% density
   * - south-east quarter by the ``llr_`` pins (x 1,213 to 1,690 µm, y 11 to 418 µm)
     -
     -
     - 0.099 mm²


Detector formats of 64QAM slots
===============================

**Q10.** The decision spacing of 64QAM is 2a = 0.31 against 0.63 for 16QAM, so the same error of
x moves 64QAM LLRs across a boundary where 16QAM ones stay, and at 20 to 28 dB the LLRs are
steep: at an SINR of 25 dB and LLR_SCALE 0x10 an LLR near a boundary moves by about 2 for an
error of 0.01 in x. 64QAM runs at E = 9 or 10 above about 20 dB, which is its normal case and not
a corner.

A 64QAM slot takes the formats of the numerics section, with the row formats of Dinv and the G
of J = H - 6 from E = 9 on, exactly as every other slot. Formats of their own, fixed by E, cannot
hold both the range of ill-conditioned slots (16 codes and a short channel, where the inverse's
diagonal reaches 135 to 229 and pivots fall to 256) and the precision of the others, so the engine
does not read the enable or the codes. The accuracy figures of 64QAM slots are those of the format
draws in the numerics section (accuracy): none of 2,000 random 64QAM slots saturates, 13 miss
against the reuse variant, all at E = 10, and 9 more against the exact solution where neither the
formats nor the reuse alone misses. Case ``qam64`` holds channel seeds 406 and 402 (slots 5 and 6),
the first a slot whose inverse reaches 135, the second one whose LLRs are steep.

Verification
============

The model changes are in ``model/jd_model.py`` (64QAM branches),
``model/jd_channel.py`` (64QAM symbols for generated slots) and ``model/gen_cases.py`` (the case
``qam64``). The configuration line of a case already has the enable in bit 0, and ``read_case``
now passes it on. ``python3 model/gen_cases.py`` writes the 20 ``base`` case files byte for byte
as committed (checked with ``cmp``), and the intermediate values of all 17 ``base`` slots
(``jd_model.py`` dumps) are unchanged. Slots 0, 1 and 2 of ``qam64`` are 64QAM slots at E = 9 or
10, slot 3 has the enable clear, in slot 4 every LLR is at ±15, and slots 5 and 6 are channel
seeds 406 and 402 at E = 10 (Q10).

.. list-table:: tests/cases/qam64
   :header-rows: 1

   * - slot
     - K
     - codes
     - enable
     - SNR (dB)
     - LLR_SCALE
     - purpose
   * - 0
     - 16
     - all 10
     - 1
     - 24
     - 0x08
     - slot figure at K = 16, every code 64QAM
   * - 1
     - 16
     - mixed 00 to 11
     - 1
     - 22
     - 0x10
     - all modulations in one slot
   * - 2
     - 8
     - all 11
     - 1
     - 30
     - 0x02
     - code 11 as 64QAM
   * - 3
     - 16
     - as slot 1
     - 0
     - 22
     - 0x10
     - same inputs as slot 1 with the enable clear, codes 1x as 16QAM
   * - 4
     - 5
     - 10, 11, 10, 00, 01
     - 1
     - 40, σ² field 5
     - 0xFF
     - largest exponent and gain, every LLR at ±15
   * - 5
     - 16
     - all 10
     - 1
     - 26
     - 0x08
     - a short channel whose inverse reaches 135
   * - 6
     - 16
     - all 10
     - 1
     - 26
     - 0x10
     - steep LLRs

``python3 model/test_model.py`` adds these checks to its own:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - 64QAM gain against ``(a/4) LLR_SCALE / u``, 4,000 draws
     - 4.2e-4 worst relative error, pass
   * - labels are a Gray code, metrics equal max-log exactly (Q2)
     - pass, 0 of 636,441 points wrong
   * - all 64 constellation points at 5 values of u and 3 LLR scales: sign of every nonzero LLR
       against its label, and error against floating-point max-log
     - pass, worst error 0.473
   * - the four corner points at the largest gain give ±15 in all six fields by their labels
     - pass
   * - each of the six fields at +15 and −15 with its packed word, and full-scale components at
       the largest gain
     - pass
   * - widths of Q4 (``P``, ``T``, 6T, metric, ``h``)
     - pass
   * - enable rule (Q7) on 3,000 random symbols
     - pass
   * - every slot of the committed ``base`` cases and of ``qam64`` reproduced word for word, and
       every ``base`` slot without a code 1x unchanged with the enable set
     - pass, 22 slots
   * - the formats F, P and J at E = 8 to 10 and the row formats of Dinv (Q10)
     - pass
   * - every ``base`` slot again with the enable set and every code 64QAM: G within its format
       unless the slot saturates, and saturation exactly where the slot with its own codes
       saturates
     - pass
   * - five 64QAM slots against the floating-point detector, with the limits of the numerics
       section
     - 5 pass (below)
   * - the random channels of the accuracy section's cases at E ≥ 8 again with every code
       64QAM, 24 seeds each, same limits
     - 96 pass (Q10)
   * - 16 random 64QAM slots from 18 to 28 dB, same limits
     - 13 pass, 3 fail (below)
The whole test (``make qam64-model-test``, on commit 92f9636) gives 1,203 checks passed and 2
failed, in random slots 301 and 305. The format draws of all three modulations run apart
(``make qam64-format-draws``, numerics section, accuracy): 5,933 of 6,000 checks pass.

The new checks were seen to fail on faulty models: ``--fault qam64-rule`` (codes 1x always
64QAM) fails the enable rule and the word comparison of ``small``, ``edge`` and ``qam64``, and
``--fault qam64-metric`` (the outermost sign metric off by T) fails the exact metric check, the
constellation point error (1.565) and the word comparison of ``qam64``. For the formats,
``--fault bound-formats`` (F = E, P = J = H in every slot) fails 95 checks, among them the word
comparison of every case and random channels of every case at E ≥ 8, and ``--fault coupling-bit``
(one more bit in G) fails the range check of G on every ``base`` slot. The format
draws with ``--fault slot-formats`` (the formats before the row formats) fail more checks than
without.

.. list-table:: 64QAM slots against the floating-point detector
   :header-rows: 1

   * - seed
     - K
     - taps
     - SNR (dB)
     - LLR_SCALE
     - E
     - error of x (dB)
     - mean / worst LLR error
     - sign agreement
     - result
   * - 201
     - 16
     - 16
     - 24
     - 0x08
     - 10
     - −44.0
     - 0.19 / 0.96
     - 1.0000
     - pass
   * - 202
     - 16
     - 9
     - 22
     - 0x10
     - 9
     - −39.2
     - 0.20 / 1.08
     - 1.0000
     - pass
   * - 203
     - 8
     - 6
     - 30
     - 0x02
     - 10
     - −49.8
     - 0.20 / 0.75
     - 1.0000
     - pass
   * - 204
     - 4
     - 12
     - 27
     - 0x04
     - 10
     - −52.7
     - 0.12 / 0.59
     - 1.0000
     - pass
   * - 205
     - 12
     - 8
     - 20
     - 0x10
     - 8
     - −47.2
     - 0.17 / 0.83
     - 1.0000
     - pass

The random slots have 8 to 16 codes, 4 to 16 taps, an SNR from 18 to 28 dB and E from 8 to 10.
Thirteen pass. Three fail, and the test keeps them as misses:

.. list-table:: random 64QAM slots that fail
   :header-rows: 1

   * - seed
     - K
     - taps
     - SNR (dB)
     - E
     - reuse error of x (dB)
     - error of x (dB)
     - mean / worst LLR error
     - sign agreement
     - worst LLR error of the reuse variant in floating point
   * - 301
     - 16
     - 9
     - 28
     - 10
     - −29.0
     - −27.7
     - 0.45 / 3.92
     - 0.9992
     - 3.78
   * - 303
     - 16
     - 10
     - 26
     - 10
     - −37.7
     - −35.6
     - 0.26 / 2.77
     - 1.0000
     - 1.59
   * - 305
     - 16
     - 10
     - 26
     - 10
     - −32.2
     - −31.0
     - 0.43 / 3.95
     - 0.9988
     - 3.11

Judged as the format draws judge their slots, 301 and 305 miss through the reuse of row 3: the
floating-point detector that factors rows 0 to 3 only, as the block does, already exceeds the
worst-error limit (3.47 and 3.16 with its LLRs rounded as the block's), and the model stays
within the limits against it (worst 1.37 and 1.63). At 26 to 28 dB with 9 or 10 taps the
factor rows have not converged by row 3. 303 misses through neither alone: the reuse variant
(1.59) and the formats (1.40 against the reuse variant) each stay within the limits, and the
model misses by 0.27. The ``base`` cases do not show this, because the same error of x stays
within the 16QAM spacing.

The ``base`` bench needs these changes to run on ``qam64``, none of which changes an LLR
check:

* REVISION is expected as 0x0002, and CONTROL[1] reads back as written (the check
  ``qam64_enable`` expects 0 today).
* The bench's register model keeps CONTROL[1], and ``config_matches`` compares it with the
  enable of the slot's configuration line. Today a random write of CONTROL followed by a COMMIT
  can leave the bit set, and a ``base`` slot with codes 1x would then be demapped as 64QAM.
* The case ``qam64`` is added to the runs of the ``qam64`` bench, and ``workload`` at 64QAM
  takes its slot figure from slot 0.
* The slot figures (SLOT_CYCLES_FIRST and SLOT_CYCLES_LATER) become a parameter per revision, so
  that the ``base`` regression on ``qam64`` expects the ``qam64`` figures of Q8.
* The bench writes every accepted ``llr_`` word with its slot, index and matched configuration to
  a file, for the comparison of Q7.


Open points
===========

* The labels of Q1 are assumed, not taken from the standard's table. If the standard labels the
  eight levels with another Gray code, not only the signs and the field order but the metrics of
  Q2 change.
* About one in ten random 64QAM slots from 18 to 28 dB misses the accuracy limits, most of them
  (124 of 2,000 in the format draws) because rows 4 to 21 reuse the factors of row 3. We have no
  design for this yet. Factoring more rows changes the schedule and the slot figure, and must
  still leave every other slot as in ``base``.
* The formats still leave 13 of 2,000 random 64QAM slots outside the limits against the reuse
  variant, all at E = 10, and 9 more miss against the exact solution where neither the formats
  nor the reuse variant alone misses (numerics section, accuracy).
* The row formats and G's range rest on measured bounds (Dinv(i) below 3.68 / d_min and |G|
  below 0.95 on 10,820 factor rows at E = 10 of the floating-point detector (27 draws of 200 slots, a script not in the tree)), not on a proof. A slot beyond them saturates and
  sets the flag.
* The saturation of the inverse that the formats allow at E = 9 (a symbol with s ≥ 2^(E−2),
  numerics section) is derived but not exercised by any committed case.
* The cells of the bias stage and the ring are estimates. The first synthesis of the patch
  replaces them, and the count margin is only about 600 cells.
* The metric path is timed only as a synthesized sketch. The first ``qam64`` synthesis times it,
  and Q8 says what an added stage costs.
* The word file of Q7 is not written by the bench; ``make regression-compare`` binds a tap to it
  from outside (design review, row M9).
