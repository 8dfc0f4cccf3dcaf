=============
Design review
=============

Rows R1 to R11 are faults found in the plan before design work, each with a failing case. Rows
S1 to S4 are faults found later in the register ring, the loader, the crossings and the Cholesky
step, and row L1 one found by the bench. The plan and this specification carry every fix.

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

A weakness is listed with L1: the bench compares only the LLR words, so an error that does
not move a 5-bit LLR goes unseen.
