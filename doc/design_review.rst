=============
Design review
=============

Rows R1 to R11 are faults found in the plan before design work, each with a failing case. Rows
S1 to S4 are faults found later in the register ring, the loader, the crossings and the Cholesky
step, row L1 one found by the bench, and row A1 one found on random channels of the accuracy
section. The plan and this specification carry every fix.

The last column names the test or run that covers each row. Bench runs are given by their run
name. Every bench run named here passes on the RTL. Rows that name a layout run (R9, R10, R11)
or a script that does not exist yet are covered only as far as the run records in runs/ say.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - The ``ce_`` stream had no slot marker and a matched-filter word uses all 48 bits. After
       one lost word, or ``rst_jd_n`` alone in mid-load while channel estimation carries on,
       the loader takes an R0 word for a header and stays out of step for every later slot.
       The ``llr_`` stream had no slot boundary either.
     - ``ce_first`` marks the header word. After ``rst_jd_n`` the loader discards words until
       ``ce_first``. ``llr_data[31:30]`` mark the first and last word of a slot.
     - ``slot_length``, ``reset_mid_load`` (with an access in the first cycle after the reset),
       each followed by a good slot whose LLRs are checked.
   * - R2
     - high
     - The configuration crossed by a toggle. After ``rst_jd_n`` alone, the ``clk_jd`` copy
       returned to its defaults or not depending on how many writes had gone before, and a
       ring reset near a write cleared the word while it was being captured.
     - A snapshot for each slot through a four-phase request and acknowledge handshake. Either
       side's reset returns its own half to idle.
     - ``reset_handshake``: each reset alone and both together at the minimum length, from
       random start states, in every cycle of a snapshot and of a status transfer.
   * - R3
     - medium
     - A ring write of a code's modulation at cycle 30,000 changes the demapping of the rows
       still to come, so one slot mixes two modulations.
     - The snapshot is taken when the loader accepts the header, so a write applies from the
       next slot. Status reports the slot from which the configuration applies.
     - ``ring_write_mid_slot``: that slot matches the old configuration and the next one the
       new.
   * - R4
     - high
     - One factor bank per lane needs eleven macros and a 2,083 µm north row at five lanes,
       and bank 0 needs 543 words at three lanes. The three-lane slot was also longer than
       stated.
     - Four banks at every lane count, column c in bank c mod 4. LANES is 3 or 4. Five is
       excluded, because it needs a column buffer in every lane or an eleventh macro.
     - First synthesis at LANES = 4 and 3 with cell counts, and the slot figure of
       ``workload``.
   * - R5
     - medium
     - The ring has no ready signal, so a node in reset can neither stall its upstream neighbour
       nor pass words on, and a read for another node is lost. A bypass multiplexer on the
       asynchronous reset would glitch ``ring_out``.
     - The forwarding register has no reset. Only the decoder and the registers are held in
       ``rst_ring_n``, so the node forwards words unchanged and answers none.
     - ``reset_ring_alone`` with frames for other nodes passing through, and the four-state
       simulation showing ``ring_out_valid`` known after reset.
   * - R6
     - medium
     - With field 1 and then field 2 packed two values a word, each word needs two writes
       through one port of one matched-filter macro. The load takes 1,097 cycles, and
       ``ce_ready`` falls every other cycle.
     - Each word carries value k of both fields, so ``u_mf0`` and ``u_mf1`` are written once
       each per word.
     - Bench check in ``workload`` that ``ce_ready`` stays high through the matched-filter
       words of an idle block, and the load cycles in the slot figure.
   * - R7
     - medium
     - With Di⁻¹ stored as one triangle, G0 = R1·D0⁻¹ needs D0⁻¹[8, 0..3] from bank 0 for all
       four lanes in one cycle. The Cholesky column operand also sits in a bank that its own
       lane is reading.
     - The schedule maps every phase to lanes and banks with one access per single-port macro
       in each cycle (mirrored half of Di⁻¹ in adder-tree mode, Cholesky column preloaded
       into the vector buffer). About 1,500 cycles are added to the budget.
     - Assertion in the sequencer that no single-port macro is asked for two accesses in one
       cycle, active in every run, and the slot figure of ``workload``.
   * - R8
     - medium
     - A 16-entry vector buffer cannot hold w(i−1) of both fields, so interleaving the fields
       stalls about 12 cycles at every switch, some 530 cycles a slot.
     - The vector buffer has 32 entries, one row of 16 for each field.
     - Slot figure of ``workload``.
   * - R9
     - high
     - The 1.95 × 1.30 mm core assumed 0.25 mm² of halos. The 40 µm halos of the real
       arrangement take about 0.40 mm², so ``qam64`` would start at 61% and ``base`` at 56%.
     - The outline follows from the formula in the plan, with the halo area of the real
       arrangement (0.397 mm²). It was fixed at RTL freeze from the ``base`` netlist scaled by
       the planned 8%, because no ``qam64`` netlist existed: core 2,406.24 × 1,595.16 µm.
     - ``scripts/check_utilization.tcl`` on the placed ``base`` database of run s05: 48.7% of
       the free area (52.6% with the 8% scaling), and of run s08b (RTL eeaca08): 48.88%
       (52.8%). The ``qam64`` database is not built yet.
   * - R10
     - high
     - With ``u_inv`` and ``u_piv`` centred between the pairs, the strip south of them is all
       halo, and 210 to 290 nets between the south centre and the MAC band must cross 284
       tracks. The MAC band is left about 250 µm high.
     - ``u_inv`` sits above the matched-filter pair and ``u_piv`` above the LLR pair, which
       leaves a corridor free of macros from the south edge to the MAC band.
     - Global-route overflow and congestion map of the first placed run (s02, no overflow),
       kept with its run record, and the global route of run s05 (no overflow).
   * - R11
     - medium
     - The kit's SRAM input hold reaches 1.0 ns at ordinary transitions (1.38 ns at the edge
       of its table) and is largest at the slow corner, so a 0.5 ns early macro clock does not
       remove hold padding on every input.
     - None in the architecture. Hold repair runs at the slow and fast corners, and the macro
       clock advance is set from the read-path slack of the first routed run.
     - Hold slack at both corners in the first routed run (s05): the whole sign-off run reads
       +0.177 ns slow, +0.083 ns typical and +0.007 ns fast in both modes. The macro clocks of s05
       lead the register mean by 0.42 to 0.60 ns at the slow corner.
   * - S1
     - high
     - The configuration is several ring registers written one frame at a time. A slot whose
       header arrives between two of those writes takes a snapshot that mixes the old and the
       new set.
     - Ring writes go to staging registers. A COMMIT write copies the whole set to the committed
       registers in one ``clk_ring`` cycle, and only the committed set is snapshotted.
     - ``ring_write_mid_slot``, with a header placed between two staged writes and around the
       COMMIT.
   * - S2
     - high
     - The loader cannot tell that a slot is too long until the next ``ce_first``, but the
       slot must start computing once its last word is in. Dropping long slots would hold every
       slot until the next header arrives, up to a whole slot period later.
     - A slot starts as soon as its word count is reached. Only short slots are dropped.
       Surplus words are discarded, and the slot is counted once as having surplus words,
       until the next ``ce_first``.
     - ``slot_length``: a short slot, a long slot and a bad header, each followed by a good
       slot, with the event counters read over the ring.
   * - S3
     - high
     - A reset of one domain cleared the handshake's data word while the other domain was
       capturing it, so the capture could take a mix of old bits and reset values.
     - The snapshot and status words are held registers without a reset. Each is loaded only
       when its own side accepts a new request.
     - ``reset_handshake``, with the captured word compared against the committed set in every
       cycle of each transfer.
   * - S4
     - high
     - A Cholesky column cannot meet the 8-cycle step if its results are written to a factor
       bank and read back as the next column's operand. The write, the read and the capture
       register take three cycles, which leaves too little for the multiply, the accumulation,
       the rounding and the reciprocal square root.
     - Rounded lane results go straight into the vector buffer, and the vector buffer can also
       load from the matched-filter memories. The schedule gives the column step cycle by
       cycle.
     - Assertion in the sequencer on the step length, and the slot figure of ``workload``.
   * - L1
     - high
     - Found in the bench. A ``rst_jd_n`` in mid-product left the lanes' operand and
       partial-product registers (no reset) holding stale terms, because their load enables
       follow the valid bits, which reset to zero. The next slot's first ops added those terms
       into D0, so its LLRs were wrong.
     - The lanes' valid bits reset to one, so the clock edges during reset load zeros into
       those registers. The gated array clock runs during reset for the same reason.
     - ``reset_mid_load`` and ``reset_handshake``. Note that the bench sees such a fault only
       where it moves a 5-bit LLR, and one affected slot passed before the fix.
   * - A1
     - high
     - Slots at E = 8 to 10 missed the accuracy limits on random channels of the accuracy
       section's kind, whose table had been measured on its ten chosen seeds. With case 103's
       parameters (K = 16, 6 taps, 25 dB, E = 10), 13 of the seeds 2000 to 2019 missed. Seed 2011
       gave an error of x of −11.9 dB against a reuse error of −47.6 dB, a mean LLR error of 0.62
       and sign agreement 0.9940. Dinv, S, T and s took their format from the bound 1/σ² and G
       from 4 · 2^(E/2), so at E = 10 they kept 6 to 8 significant bits.
     - The slot exponents F, P and J of the numerics section. From E = 9 on, Dinv, S, T and s
       keep two more fraction bits, X and the pivot reciprocals one and G three, and below
       E = 9 G keeps two. Only write-back shifts, the rsqrt scale of the pivots and the bias
       stage's exponent change, so the schedule is unchanged. Both revisions use them in every
       slot.
     - ``python3 model/test_model.py``: 24 random channels for each case at E ≥ 8, 96 slots,
       none missed (worst error of x −27.9 dB); ``--fault bound-formats`` (the earlier formats)
       fails 39 checks. The locked bench against the regenerated cases; a copy of the RTL with
       the earlier formats fails all 11 of its runs.

A weakness is listed with L1: the bench compares only the LLR words, so an error that does
not move a 5-bit LLR goes unseen.


64QAM revision
==============

Rows M1 to M7 are faults found in the 64QAM note (``qam64.rst``) and its model before the patch
was written, each with its failing case. Row M8 was found by the model test while M1 was fixed,
rows M9 to M11 while the RTL patch and its bench were written, and row M12 on random 64QAM
slots drawn from other generator seeds.
The note carries every fix, and Q1 to Q10 below are its decisions. Rows that name a planned run
are not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - M1
     - high
     - 64QAM missed the accuracy limits at E = 9 and 10, the normal case above about 20 dB.
       Seed 201 (K = 16, 24 dB, E = 10): error of x −30.9 dB, worst LLR error 2.84, sign
       agreement 0.9988. Seed 202 (22 dB, E = 9): −22.2 dB, 0.68 / 6.67, 0.9913. The model's x
       with the exact s gave 0.31 / 2.78 and 0.65 / 6.67, so the error came from x. The note said
       that the engine was unchanged and that only the bias stage and demapper read the enable.
     - Q10 and row A1: every slot of both revisions takes the formats F, P and J of the numerics
       section, which keep more fraction bits in Dinv, S, T, s, X and G than E and H alone give.
       Only write-back shifts change, and the engine reads neither the enable nor the codes.
       Seeds 201 and 202 now give −44.0 dB, 0.19 / 0.96, 1.0000 and −39.2 dB, 0.20 / 1.08,
       1.0000.
     - ``python3 model/test_model.py`` in the revision's copy: seeds 201 to 205 pass, the 20
       ``base`` case files are reproduced byte for byte, the range check of G on the 17 ``base``
       slots with every code 64QAM, and 96 random channels of the accuracy section's cases with
       every code 64QAM. Bad inputs: ``--fault bound-formats`` fails 95 checks, among them every
       case's word comparison, ``--fault coupling-bit`` fails the range check.
   * - M2
     - medium
     - The ``base`` bench never compares the LLRs of a slot whose configuration is unknown
       (``rst_ring_n`` within SNAPSHOT_WINDOW_NS after its header), and passes each of the 24
       header-around-COMMIT slots with either set. A ``qam64`` run that took the other set, or
       differed in an unchecked slot, passed the same bench, so passing it did not show
       bit-identical LLRs.
     - Q7: the bench writes every accepted ``llr_`` word with slot, index and matched
       configuration. The ``base`` regression runs on both revisions with the same seeds and the
       bit clear, and the files are diffed. Slots with a free outcome are listed with each run's
       choice and checked against the model for it.
     - Planned: word file and diff of the ``base`` regression on ``base`` and ``qam64``.
   * - M3
     - low
     - Q4 said the metric stage keeps one carry-save sum and one adder. 3m − 3T with
       X = low + high has five addends, so three carry-save levels (or a third pair of partial
       products). A synthesized 64QAM demapper reaches the metric registers at 5.178 ns against
       4.695 ns for ``base`` (+0.48 ns), and the routed path of s08b has +0.835 ns of slack.
     - Q4 corrected. The extra register stage of Q8 is named as the fallback.
     - Planned: timing of the metric path in the first ``qam64`` synthesis.
   * - M4
     - low
     - Q9 estimated 3,000 to 4,000 added cells in the demapper and 20 + 16 flip-flops. The
       synthesized demapper adds 5,401 cells, 0.0556 mm² and 112 flip-flops (10,161 against
       4,760 cells). The change is about 5,800 cells, 7.2% of 80,063 against the 8% allowance
       (about 6,400), a margin of about 600 cells and not 2,100 to 3,100.
     - Q9 gives the synthesized figures and the small count margin. The area stays inside the
       allowance (about 0.063 mm² against 0.092 mm², 51.4% against 53%).
     - Planned: ``make unit-cells`` on the patched RTL.
   * - M5
     - low
     - Q4 named u = 1 with g = 32,765 as the extreme case. The model gives g = 16,383 and
       P = 10,072 at u = 1. The largest P and T (20,144, 25,462,016) are at u = 2 and the largest
       metric (2,525,735,296) at u = 8,192 with t = 948.
     - Q4 gives each worst point. The widths were right.
     - ``python3 model/test_model.py``, widths of Q4.
   * - M6
     - low
     - The plan has the ``qam64`` flow start from the ``base`` floorplan, which is a fresh
       placement. Q9 said the ECO finds the free area of the routed ``base`` database. The two
       need different free areas.
     - Q9 follows the plan (whole chain from the ``base`` floorplan) and records the corridor
       of s08b: 0.776 mm² of rows, 0.382 mm² free (50.8% density), 0.099 mm² free in the
       south-east quarter by the ``llr_`` pins.
     - ``scripts/check_utilization.tcl`` on the placed ``qam64`` database (planned, no
       ``qam64`` database yet).
   * - M7
     - low
     - One more register stage in the metric path (Q8) makes every slot one cycle longer, but the
       bench fails any unstalled K = 16 slot that does not take exactly 62,560 or 62,559 cycles.
       The ``base`` regression on ``qam64`` would fail ``workload`` with identical LLRs.
     - Q8: the slot figures are a parameter per revision, listed with the bench changes.
     - Planned: ``workload`` of the ``base`` regression on ``qam64``.
   * - M8
     - medium
     - Of 16 random 64QAM slots from 18 to 28 dB, seeds 301 and 305 (K = 16, 9 or 10 taps, 26
       to 28 dB, E = 10) miss the limits (worst LLR error 4.47 and 4.32). The floating-point
       detector that reuses row 3 already gives 3.78 and 3.11 (reuse error of x −29.0 and
       −32.2 dB).
     - None yet. The misses come from the reuse of row 3, and factoring more rows would change
       the schedule. They stay in the test as misses. Row M12 found slots that miss through the
       formats as well; with its formats 301 and 305 still miss through the reuse, and 303 now
       misses by 0.27 where neither the reuse variant nor the formats alone miss.
     - ``python3 model/test_model.py``, random 64QAM slots (13 pass, 3 fail); the format draws
       give 36 of 400 slots that miss through the reuse alone.
   * - M9
     - medium
     - Q7 has the bench write every accepted ``llr_`` word to a file for the regression
       comparison, but a sign-off bench may not write files.
     - The bench stays as it is. A tap (``scripts/llr_tap.sv``) is bound to the bench from
       outside by the comparison's own build and writes the words there.
     - ``make regression-compare`` and its self-test (``runs/qam64_regression.rst``).
   * - M10
     - low
     - The base bench has 11 runs and the sign-off command allows 12, so the base runs and a
       separate ``qam64`` run (Q7, row M2) do not all fit.
     - The 64QAM slots follow the base slots and a reset in ``workload``, and the twelfth run
       sets and clears the enable bit across slots. The revision's ``workload`` run therefore
       differs from the base's after its base slots.
     - ``make qam64-bench`` (12 of 12 runs pass on the RTL patch).
   * - M11
     - low
     - Q9 leaves about 600 cells of margin, but the unchanged units of the revision came out
       2,127 cells larger than in the base's synthesis (each lane 11,028 against 10,558), so
       the margin is smaller than the spread of synthesis.
     - None in the plan. Only the flat synthesis of the revision decides: 84,306 cells without
       buffers against 77,331 for the base (``make synth VARIANT=qam64``).
     - The size check of the revision's sign-off run: 84,712 cells in run q10, under the limit of
       94,500.
   * - M12
     - high
     - The formats of M1 and A1 still made 64QAM slots at E = 10 miss the limits where the
       floating-point reuse variant meets them. Of 400 random 64QAM slots of M8's kind from the
       generator seeds 4242 and 9191, 17 missed against the reuse variant, all at E = 10 with 12
       or 16 codes; seed 402 of the first draw (K = 16, 7 taps, 26 dB) gave an error of x of
       −25.4 dB against it and a worst LLR error of 4.00, where the reuse variant's own worst
       error was 0.61. Dinv, S and T kept 8 to 9 significant bits and G about 10. M8's note that
       its misses came from the reuse, not the formats, had been measured on 16 slots.
     - A 64QAM slot (enable set and a code 10 or 11 among its K) at E = 10 takes F = 7, P = 3 and
       J = 0 (Q10), set by the sequencer at the slot's start; a pivot reciprocal at its clamp
       then saturates the slot. Write-back shifts, the reciprocal scale and the bias stage's
       exponent change, and no cycle or port. A first version took the formats wherever the
       enable was set, and case 103's parameters with seed 5026 (QPSK, s up to 155) saturated,
       so slots without a 64QAM code keep the numerics section's formats. 3 of the 400 slots
       still miss against the reuse variant (worst LLR errors 2.56 to 2.68) and 4 miss against
       the exact solution where neither the formats nor the reuse variant alone misses; the
       ranges leave no further bit. These formats were replaced in both revisions by row M13.
     - The format draws of 833d415 (393 of 400 passed), run q11 (``runs/q11_formats.rst``).
   * - M13
     - high
     - The formats of M12 saturated ordinary 64QAM slots: of 4,000 random slots of M8's kind from
       generator seeds that chose no format, 8 saturated (16 codes, 4 to 12 taps, 26 to 28 dB),
       where the numerics section's formats and the reuse variant met the limits. QPSK and 16QAM
       slots of the same kind at E = 10 missed against the reuse variant in both revisions, for
       example channel seed 302 (K = 16, 5 taps, 26 dB, every code 16QAM, LLR_SCALE 0x04): error
       of x −20.5 dB, worst LLR error 3.21. Formats fixed by E cannot hold both the range of the
       ill-conditioned slots and the precision of the others.
     - Dinv of factor row i takes F_i = min(F, 17 − floor(log2 d)) from the row's smallest pivot d,
       and G takes J = H − 6 from E = 9 on; S, T, s and the pivot reciprocals keep their formats,
       in both revisions. On 10,812 factor rows at E = 10 the largest diagonal of Dinv(i) was at
       most 3.68 times the inverse of the row's smallest pivot, and the largest G 0.95. Of 2,000
       slots a modulation from seeds 7001 to 7010, none saturates, and 5 QPSK, 17 16QAM and 13
       64QAM slots still miss against the reuse variant, 6, 17 and 9 more against the exact
       solution where neither alone misses. They stay in the draws as failures.
     - ``make format-draws`` and ``make qam64-format-draws`` (``--fault slot-formats``, the formats
       before, fails 172 of the base's 4,000 checks, against 45); the known answers of the row
       formats in ``make model-test``; channel seed 302 in case ``workload`` and seeds 406 and 402
       in case ``qam64`` in both benches.
