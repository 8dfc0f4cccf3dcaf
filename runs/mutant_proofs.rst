Proofs for the survivors of the mutant check
============================================

The mutant check of the sign-off command, in the CI run of commit 1b764ec (RTL last changed in
commit 8a120b9), leaves six survivors, five in jd_sequencer and one in jd_bias_sinr. We answer them
with formal proofs on the module that holds each mutation, with the rest of that module as
written. ``make mutant-proofs`` (``scripts/mutants/mutants.mk``) runs them. No bench test was
added and no RTL was changed.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
   * - 18
     - jd_sequencer.v:1955
     - ``bank_enable`` never reset
   * - 28
     - jd_sequencer.v:2186
     - ``record_dest[7] == DS_CHOLESKY`` stuck at 1 in ``clear_scaled``
   * - 90
     - jd_bias_sinr.v:266
     - ``beat[3]`` stuck at 1 as the load condition of ``input_diagonal``
   * - 91
     - jd_sequencer.v:2598
     - ``p_stream_pattern`` never reset
   * - 98
     - jd_sequencer.v:1610
     - ``hold_writing`` never reset
   * - 110
     - jd_sequencer.v:1955
     - ``mf0_enable`` stuck at 1

Mutants 18, 28, 91, 98 and 110 are the former 17, 31, 92, 101 and 111 of the RTL of commit
4e398b6. The former 100 (``record_tree[10]`` stuck at 1 in ``sc_third``) and the former 32
(``handover_half`` stuck at 0 in ``op_half``) are not among the survivors of this draw. Their
proofs still run and pass.

Method
------

``scripts/mutants/edit.py`` writes three copies of the module: gold (the RTL), gate (the mutant)
and inv (the RTL with the invariant as assertions). Every edit is a regular expression that must
match an exact number of times, so a rewritten line stops the proof. The design's own immediate
assertions are disabled in the copies, because they speak of the neighbours' handshakes, which
are free inputs here.

A "never reset" mutant of the sign-off command keeps the flip-flop and ties its reset pin
inactive. We model it as a shadow register with the same next-state logic and no reset, which
loads at every clock edge, also while ``rst_n`` is low. The gate copy reads the shadow wherever
the RTL reads the register. A stuck-at on a register's output (110) drives the output port from
a constant, and the register stays in the gate copy for the masks.

Since commit ea15840 the sequencer forms the next state of its phase and counter registers in
the block ``control_next``, once for each outcome of ``advance``, and the register takes
``<reg>_outcome[advance]``. For mutant 91 the shadow of ``p_stream_pattern`` gets its own copy
of that next state (``p_stream_pattern_shadow_new``, written wherever ``p_stream_pattern_new``
is), whose hold term reads the shadow. The hold term of the RTL's register stays in the gate
copy, where it feeds only that register, which nothing else reads. ``edit.py`` stops if the
gate copy reads the register anywhere else.

Mutants 18 and 110 change only the enables of SRAM macros, so the read ports are modelled in
both copies. A word is loaded into the macro's read register only by a read, as in the kit's
behavioural model, and the word read is a free input in every cycle.

The steps are:

- invariant: ``sat -tempinduct -prove-asserts -set-init-zero`` on the inv copy after
  ``async2sync``, from all zeros, with ``rst_n`` and every other input free in every cycle.
- equivalence: ``equiv_make gold gate``, ``equiv_simple -set-assumes -seq 2`` and
  ``equiv_status -assert``, with the invariant as an assumption in both copies.
- masked: as equivalence, but only ports, registers and the ``proof_*`` wires are compared.
  Every other wire is hidden (``rename -hide``) before ``async2sync``, because the sequencer
  computes its SRAM addresses and enables for both outcomes of ``op_issue`` and the outcome not
  taken may differ between the copies. Pins that may differ legitimately are listed in
  ``unmatched.txt`` and compared through masked copies (``proof_*``) instead.

``async2sync`` samples the reset at clock edges. This holds in functional mode, because
jd_reset_sync keeps the reset low over two clock edges at least and releases it synchronously.
The test_mode bypass is not covered.

Results
-------

Yosys 0.69. ``make mutant-proofs MUTANT_PROOF_JOBS=2`` on the RTL of commit 5cbcfa7 (sequencer
of 8a120b9): ``mutant-proofs: PASS, 17 of 17 proofs``, make exit 0, 922 s wall clock, with
``make mutant-proofs VARIANT=qam64 MUTANT_PROOF_JOBS=2`` running beside it on a shared machine.
Every invariant below held at induction length 1 unless noted.

On commit 2f49944 (the RTL of run s23) ``make mutant-proofs MUTANT_PROOF_JOBS=2`` and the same
with ``VARIANT=qam64`` gave 17 of 17 proofs each. The CI draw of that commit leaves 12, 28, 90,
91, 98 and 111: the former 110 is 111 (``mf0_enable`` stuck at 1) since the sequencer's lines
moved, ``bank_enable`` (the former 18) is not in the draw, and 12 is new. 12 inverts the reset
term of the array's clock-gate enable in ``rtl/jd_top.v``, so that the array's clock stops during
reset and runs in every cycle after it. No case below covers it, and no bench test kills it;
it is listed open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - mutant
     - claim
     - method
     - result
     - seen to fail
   * - 18
     - the shadow equals ``bank_enable`` whenever ``rst_n`` is high; every pin and register
       agrees, except ``bank_enable`` while ``rst_n`` is low and ``bank_data`` of a bank not
       read two cycles earlier
     - shadow, invariant, masked, macro model
     - PASS, invariant 14 s, masked 1,851 of 1,851 cells, 337 s; equivalent at the pins on a condition (see below)
     - ``bank_enable_unmasked``
   * - 28
     - a tree record with the buffer bit goes to DS_CHOLESKY or DS_INVERSE
     - invariant, equivalence
     - PASS, invariant 15 s, equivalence 4,120 of 4,120 cells, 100 s; equivalent
     - 
   * - 90
     - the shadow equals ``input_diagonal`` in every beat 0 after the first beat 3 that follows
       a reset
     - shadow, invariant
     - PASS, invariant 1 s; not equivalent at the outputs of jd_bias_sinr (see below)
     - 
   * - 91
     - ``p_stream_pattern`` is written whenever ``p_stream`` is set, and read only then
     - shadow, invariant, equivalence
     - PASS, invariant 14 s, equivalence 4,100 of 4,100 cells, 71 s; equivalent
     - ``stream_pattern_bare``
   * - 98
     - the shadow equals ``hold_writing`` whenever ``rst_n`` is high; every pin and register
       agrees, the bank address when ``bank_enable`` is high and the write data when
       ``bank_write`` is high
     - shadow, invariant, masked
     - PASS, invariant 13 s, masked 1,964 of 1,964 cells, 355 s; equivalent at the macros' pins
     - ``hold_writing_unmasked``
   * - 110
     - ``mf0_write`` implies ``mf0_enable``; every word that the array or jd_bias_sinr takes
       with a valid bit was read two cycles earlier; every pin and register agrees, except
       ``mf0_enable`` and ``mf0_data`` when not read two cycles earlier
     - invariant, masked, macro model
     - PASS, invariant length 12, 185 s, masked 1,935 of 1,935 cells, 398 s; differs in power and ``B_REN`` only
     - ``mf0_enable_unmasked``
   * - former 100
     - a record for DS_CHOLESKY or DS_INVERSE is always a tree op
     - invariant, equivalence
     - PASS, invariant 14 s, equivalence 4,120 of 4,120 cells, 100 s; equivalent
     - ``sc_third_bare``
   * - former 32
     - ``handover_half`` is 0 in PH_R1 and equals ``codes[0]`` in PH_R2
     - invariant, equivalence
     - PASS, invariant 14 s, equivalence 4,088 of 4,088 cells, 85 s; equivalent
     - ``op_half_bad``

The masked step of mutant 110 failed in an earlier run on the same RTL with four jobs. Its log
ends at 1,831 of 1,935 cells tried, every one proven, when ``timeout`` stopped yosys at 900 s.
Run alone, the same gold and gate copies proved 1,935 of 1,935 cells in 288 s. It was a time-out
on a loaded machine, not a counterexample, and ``prove.sh`` now allows 1,800 s a step. A
time-out still counts as a failure.

Mutant 98 loads ``hold_third`` at every clock edge, so a stale 1 in the first cycle of a reset
reaches the write requests and loads the bank address and write-data registers, which have no
reset, while the bank enables are held low. The masked step on the RTL of 8edef24 listed the
intermediate wires that differ (``write_bank``, ``op_issue`` and others). On the present RTL
the new wires ``bank_address_alone[*]`` differ as well and left 81 cells unproven. Comparing
ports and registers only removes that list. The mutant is equivalent on the condition that the
macro ignores ``A_ADDR`` while ``A_MEN`` is low and ``A_DIN`` while ``A_WEN`` is low.

Mutant 18 keeps ``bank_enable`` at its last value in the first cycle of a reset, because the
asynchronous reset no longer clears it, and loads its next state at every edge in reset. The
invariant shows that it agrees with the RTL again once ``rst_n`` is high. ``bank_write`` is
reset, so while ``rst_n`` is low the macro can only read. Such a read changes the word held in
``bank_data`` until the next read of that bank. The RTL holds a stale word there as
well, only a different one. We did not prove that the array takes a bank word only two cycles
after its read, so the claim rests on that condition.

With mutant 110 port B of u_mf0 reads in every cycle without a write (``B_MEN`` high,
``B_REN`` equal to ``~mf0_write``), and ``B_WEN`` is unchanged because ``mf0_write`` implies
``mf0_enable``. The invariant also proves that the array (``LOAD_MF0`` and ``INIT_MF0``) and
jd_bias_sinr (``bias_valid``) take ``mf0_data`` only two cycles after its read, and the masked
step proves that such words agree. It needed the two earlier operand stages and
``demap_flight`` as terms and held at induction length 12, the limit of the step. The mutant
is observable in power and on ``B_REN`` only, on the condition that a read on port B does not
disturb a write on port A to the same address (the kit's model reads the old word). Note that
jd_bias_sinr loads ``input_x0`` in every beat 3, also with ``bias_valid`` low. The demapper
masks ``demap_x0`` with ``demap_valid`` and ``step[1]`` (read, not proved).

Mutant 90 loads ``bias_diagonal`` at every clock, so the first beat 0 after a reset uses the
word on ``bias_diagonal`` during the reset instead of the word loaded before it. A bounded run
on the RTL of 8edef24 (``scripts/mutants/witness.ys``, ``sat -seq 32``) found ``demap_gain``
different in cycle 25 with ``demap_valid`` low, so the mutant is not equivalent at the outputs
of jd_bias_sinr. The case ``input_diagonal_outputs``, which compares the demapper words under
``demap_valid``, stayed undecided (time-out) and is not in the default set. Neither was rerun
here.

Mutant 94 of the s14 draw
-------------------------

The mutant check of sign-off run s14 (RTL of commit 4347e90) drew mutant 94: bit 2 of
``p_stream_pattern`` stuck at 0 where PH_R2 ends (``block == 5'd0``), the branch that keeps the
register. The case ``stream_pattern_r2`` writes the bit as 0 in that branch of the gate copy
(``p_stream_pattern_new[2] = 1'b0`` in ``control_next``, taken with ``advance`` and
``task_end``).
Its invariant: in PH_R2, bit 2 of ``p_stream_pattern`` is 0, and ``drain_next`` never names
PH_R2. PH_R2 is entered only from PH_R1, which sets ``PL_INV_COLUMN`` (2), and keeps the
pattern until it leaves; PH_DRAIN enters whatever phase ``drain_next`` names, hence the second
term. With the invariant the mutant writes the value that the register already holds.

``scripts/mutants/prove.sh -j 3 stream_pattern_r2 stream_pattern_r2_bad stream_pattern_bare``
on the RTL of commit 5cbcfa7, Yosys 0.69, 113 s:

- ``stream_pattern_r2``: invariant PASS, equivalence PASS (4,088 ``$equiv`` cells proven).
- ``stream_pattern_r2_bad`` (the same bit stuck at 1, which is not redundant): invariant PASS,
  equivalence FAIL, 4,086 proven, ``p_stream_pattern_new[2]`` and
  ``p_stream_pattern_outcome[5]`` unproven.

64QAM revision
--------------

``make mutant-proofs VARIANT=qam64`` runs the same cases on the revision's patched RTL
(``build/qam64/src``, written by ``make qam64-src``). The sign-off mutant check on that RTL
(``signoff run signoff/jd_qam64.toml --only design,bench,coverage,mutants`` at commit 8e385ae;
mutants 2 of 2 items passed, 1,263 s) left six survivors: 15, 29, 90, 92, 99 and 108. Mutants 29,
92, 99 and 108 are the cases ``clear_scaled``, ``stream_pattern``, ``hold_writing`` and
``mf0_enable``, and 90 is ``input_diagonal``. At commit 8e385ae, with two jobs, the run gave
``mutant-proofs: PASS, 17 of 17 proofs``. At commit 5cbcfa7, with two jobs, it gave the same
(896 s). Mutant 15 (bit 5 of ``config_modulation`` stuck at 0
in the search for a 64QAM code of the slot) is not redundant: no run of the revision's bench had
a slot whose only 64QAM code is code 2, since codes 0 and 1 are 64QAM in every 64QAM slot of the
earlier cases. Commit 0952ff1 adds the case ``qam64_single`` to the ``qam64`` run: 16 slots, slot
n with K = n + 1 and code n its only 64QAM code. A copy of the patched RTL with the mutation made
by hand fails that run (slot 2 of the case, word 5: ``3627ec4f`` against ``3627ec2f``), and a copy
with bit 2p + 1 read as 0 fails it for every position p from 0 to 15. The sign-off mutant check
has not been run again on the revision since.

Seen to fail
------------

Each was run with ``scripts/mutants/prove.sh`` on the RTL of commit 5cbcfa7 and exited with 1.

.. list-table::
   :header-rows: 1

   * - case
     - bad variant
     - result
   * - ``bank_enable_unmasked``
     - mutant 18 with ``bank_data`` compared in every cycle
     - masked FAIL, 1,851 proven, 256 unproven (``bank_data``, ``array_bank_data``)
   * - ``mf0_enable_unmasked``
     - mutant 110 with ``mf0_data`` compared in every cycle
     - masked FAIL, 1,935 proven, 96 unproven (``mf0_data``, ``array_mf0_data``,
       ``bias_x0``)
   * - ``hold_writing_unmasked``
     - mutant 98 with the bank address and write data compared in every cycle
     - masked FAIL, 1,800 proven, 164 unproven (36 bits of ``bank_address``, 128 of
       ``bank_write_data``)
   * - ``stream_pattern_bare``
     - mutant 91 without its invariant
     - equivalence FAIL, 4,069 proven, 7 unproven (``p_start_pattern``, ``p_start_first``)
   * - ``stream_pattern_r2_bad``
     - bit 2 of ``p_stream_pattern`` stuck at 1 where PH_R2 ends
     - invariant PASS, equivalence FAIL, 4,086 proven, 2 unproven
   * - ``sc_third_bare``
     - the former mutant 100 without its invariant
     - equivalence FAIL, 4,087 proven, ``sc_third`` unproven
   * - ``op_half_bad``
     - ``op_half`` of PH_R1 made ``~unit_index[0]``, a change that is not redundant
     - invariant PASS, equivalence FAIL, ``op_half`` and ``select_word`` unproven

The read check of ``edit.py`` was seen to stop the ``stream_pattern`` case with exit 1 when one
of the two reads was left on the register, and when the hold term was not allowed.

The invariant step of mutant 110 was not seen to fail on a bad variant. Before the operand
stages and ``demap_flight`` were added as terms it did not close by length 8, which we stopped.

Open
----

- Mutant 90: the outputs of jd_bias_sinr under ``demap_valid`` and those of jd_top are not
  proved equal, and no bench test kills it.
- Mutant 18: that the array takes a bank word only two cycles after its read.
- The proofs are at module scope, in functional mode and from the all-zero start. The sign-off
  mutant run will still list all six as survivors, because no test was added.
