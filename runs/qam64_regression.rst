Regression comparison of base and qam64
=======================================

With CONTROL[1] (the 64QAM enable) clear, the ``qam64`` revision must give exactly the LLR words
of ``base`` over the whole ``base`` regression. We check this three ways: the eleven runs of the
``base`` regression on both RTLs with every LLR word compared, the same on the final netlists, and a
sequential equivalence proof of the two RTLs with the enable tied low.

The revision is the tree that ``make qam64-src`` writes (the committed tree with
``eco/qam64_model.patch`` and ``eco/qam64_rtl.patch``). The proof and the first word
comparison took the patches of commit 89426e2. The word comparison was repeated with those of
commit 251d0f6, whose RTL hunks are the same and whose bench adds the case ``qam64_low`` to its
own run ``qam64`` only. Both were run again at commit 05ebd9a, after ``base`` took packed register
arrays in the sequencer and the MAC array (4347e90). The patches of 05ebd9a give the revision of
251d0f6 on that base, and the RTL patch differs only in the line numbers and blob names of its
sequencer hunks. Yosys 0.69, Verilator 5.046.

Word comparison
---------------

The bench checks LLR words against the case files but writes no file, and the sign-off command
forbids a bench that does. ``scripts/llr_tap.sv`` is therefore bound into ``jd_tb`` with
``bind`` when the comparison builds its own simulator, and the bench itself is unchanged. The
tap writes one line for every ``llr_`` word that the bench accepts, with the bench's slot
number, case and slot, word index, the 32-bit word (flags included), what the bench expected
of that slot (known, unknown after a ring reset near its header, or either of two
configurations around a COMMIT) and the clock edge. It also writes CONTROL as the bench's
register model held it whenever a header was taken.

``scripts/regression_compare.sh`` builds one Verilator simulator for each side with that
side's RTL and bench, the kit's SRAM models and the tap, and runs every ``plusargs`` entry of
the ``base`` ``design.json`` on both, with the ``base`` clock period, from the side's own root.
It first checks that the case files of ``base`` are byte for byte those of the revision.
``scripts/compare_llr.py`` then compares the two word files slot by slot and word by word:

* Every word must be equal, including bits 31 and 30, and both files must hold the same slots
  with the same number of words. A file without its end line fails, as does an unparsed line.
* A slot whose configuration is free (the bench's ``either``) may differ only if each side
  matches one whole configuration. It is then listed with the choice of each side. No such
  slot occurred.
* The enable must be clear in the revision's bench at every header of a ``base`` case
  (``-e 1``).
* Slots of a case that ``base`` does not have are left out and counted. The revision's bench
  adds two slots of the case ``qam64`` to the end of the workload run, after a reset.
* A run passes when the words agree and both benches print BENCH PASS.

``make regression-compare`` (``eco/compare.mk``) runs it. Each side runs its own bench,
because the revision's registers differ by design (REVISION reads 0x0002, CONTROL[1] reads
back) and the ``base`` bench expects the ``base`` values.

Results on the RTL
~~~~~~~~~~~~~~~~~~

``make regression-compare COMPARE_JOBS=2`` at commit 8b25114 (patches of 89426e2), and
``make regression-compare`` at commit ec41ea1 (patches of 251d0f6) and at commit 05ebd9a (packed
arrays in ``base``), each gave ``regression-compare: PASS, 11 of 11 runs, 71418 words compared``,
with the counts below. Every word was taken at the same clock edge on both sides. Both benches
passed every run. The run at 05ebd9a took 6 min 19 s with four jobs. At commit 8e385ae, whose
``base`` RTL reads the sequencer's column through a function (564983f), ``make
regression-compare COMPARE_JOBS=2`` gave the same line and the same counts in 6 min 34 s.

.. list-table::
   :header-rows: 1

   * - run
     - slots
     - words compared
     - differ
     - left out
   * - ``test=workload``
     - 3
     - 2,112
     - 0
     - 2 slots of ``qam64``
   * - ``test=traffic,seed=1``
     - 16
     - 2,112
     - 0
     -
   * - ``test=traffic,seed=2``
     - 17
     - 2,816
     - 0
     -
   * - ``test=slot_length,seed=1``
     - 18
     - 2,904
     - 0
     -
   * - ``test=reset_mid_load,seed=1``
     - 21
     - 2,382
     - 0
     -
   * - ``test=reset_handshake,seed=1``
     - 112
     - 14,168
     - 0
     -
   * - ``test=reset_handshake,seed=2``
     - 193
     - 26,664
     - 0
     -
   * - ``test=reset_handshake,seed=3``
     - 112
     - 14,916
     - 0
     -
   * - ``test=ring_write_mid_slot,seed=1``
     - 15
     - 1,980
     - 0
     -
   * - ``test=reset_ring_alone,seed=1``
     - 3
     - 396
     - 0
     -
   * - ``test=registers,seed=1``
     - 8
     - 968
     - 0
     -

The revision's bench took 729 headers over the eleven runs, at 05ebd9a as before. Its register
model held CONTROL at 0x0001 for 725 of them and at 0x0000 for two (the slots sent with CONTROL[0]
clear in ``slot_length``). The enable was set only for the two ``qam64`` slots of the workload run,
which are left out. Of the compared words, 1,276 belong to slots that the bench does not check
(``unknown``, a ring reset close to the header in ``reset_handshake``), and they agree as well.

No run has a slot with a free configuration around a COMMIT. The bench runs that test only when
the two slots of ``pair`` carry the same channel data, and they differ in all 81 words after
the header, so the last part of ``ring_write_mid_slot`` is skipped in both revisions.

The same script with ``base`` on both sides (``-s .``) passed with the same counts before the
revision landed.

Failing on purpose
~~~~~~~~~~~~~~~~~~

``make regression-compare-selftest`` runs ``scripts/regression_compare_selftest.sh``:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - a copy of the tree whose demapper writes -16 (``5'b10000``) in place of -15 for a
       negative saturated field, one bit of one field, run as the revision
     - FAIL in all 11 runs. The bench of the bad copy stops after five failures, so each run
       compared only the words up to that point (6 to 71) and found 5 of them different.
   * - bit 7 of the 1,000th word flipped in a copy of the word file of ``test=traffic,seed=1``
     - FAIL, ``2112 words compared in 16 slots, 1 differ``
   * - that word file against itself
     - PASS, 2,112 words
   * - that word file cut to 200 lines, without its end line
     - FAIL, ``no end line, the run stopped early``

``regression-compare-selftest: PASS`` (make exit 0), about 15 minutes with three threads. At
commit 8e385ae it passed again with two jobs in 288 s.

Gate level
----------

``make regression-compare-gates`` runs the same comparison with ``-R`` and ``-S``, a final
netlist in place of each side's RTL. It needs ``build/base/final/jd_top.v`` and
``build/qam64/final/jd_top.v`` from layout runs of both revisions (the target does not build
them), the revision's tree from ``make qam64-src`` for its bench, and the kit's typical
Liberty file. The kit's Verilog cell models read the delayed nets of their timing checks,
which Verilator leaves undriven, so ``scripts/regression_cells.py`` writes zero-delay models
from the Liberty functions (flip-flops with their clear, latches, and the clock gate as a
latch open while the clock is low). The scan inputs are held low by the bench.

Results on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make regression-compare-gates COMPARE_JOBS=3`` at commit 995c2fe, with the final netlist of
the base from run s15 and that of the revision from run q03 (``runs/s15_release.rst``), and the
revision's bench of 995c2fe:

::

    regression-compare: PASS, 11 of 11 runs, 71418 words compared

Every run compared the same words as on the RTL, with 0 differing, and every word was taken at
the same clock edge on both sides; both benches passed every run. It took 5,778 s beside the
sign-off runs. The base netlist compared is that of the first touch-up of s15. The base's
touch-up ran once more before its sign-off (``runs/s15_release.rst``) and then took one more
buffer, ``place51922``, from sg13g2_buf_1 to sg13g2_buf_2; the signed-off netlist differs from
the compared one in that drive strength and in the wires that the touch-up routed again, not in
its logic. Sign-off's ``rtl`` check compares each final netlist with the RTL (most points by
proof, the rest on 20,000 random cycles).

Release 1.0 (runs s16 and q04)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` on commit d2e350c ran the same comparison on the two signed-off final netlists
of runs s16 and q04 (``runs/s16_release.rst``), beside the sign-off runs, in 6,615 s:

::

    regression-compare: PASS, 11 of 11 runs, 71418 words compared

Each run compared the same words as on the RTL, 0 differing, taken cycle for cycle. Here the base
netlist is the signed-off one, equal byte for byte to the netlist of the second touch-up of s15.

An earlier trial
~~~~~~~~~~~~~~~~

Before any final netlist of the present flow existed, we tried the harness on the final
netlist of the ``base`` layout run s10, which has the present ``base`` RTL, against the
``base`` RTL (``regression_compare.sh -j 3 -e 1 -s . -S`` that netlist):

.. code-block:: text

   test=workload                2112 words compared in 3 slots, 0 differ
   test=traffic,seed=1          2112 words compared in 16 slots, 0 differ
   test=traffic,seed=2          2816 words compared in 17 slots, 0 differ
   test=slot_length,seed=1      2904 words compared in 18 slots, 0 differ
   test=reset_mid_load,seed=1   2382 words compared in 21 slots, 0 differ
   test=reset_handshake,seed=1  14168 words compared in 112 slots, 0 differ
   test=reset_handshake,seed=2  26664 words compared in 193 slots, 0 differ
   test=reset_handshake,seed=3  14916 words compared in 112 slots, 0 differ
   test=ring_write_mid_slot,seed=1 1980 words compared in 15 slots, 0 differ
   test=reset_ring_alone,seed=1 396 words compared in 3 slots, 0 differ
   test=registers,seed=1        968 words compared in 8 slots, 0 differ

The bench passed every run on the netlist, and every word was taken at the same clock edge as
on the RTL.

The netlist took 14 minutes to build and 6,307 s of simulation over the eleven runs (the three
``reset_handshake`` runs 1,124 s, 2,206 s and 1,479 s), about 370 times the 17 s of the RTL
runs. The word files of this trial were written by an earlier version of the tap whose header
lines lacked the case field. The comparison was run again by hand on copies with that field
added as ``-``, and the word lines were left as they were.

Sequential equivalence
----------------------

``make seq-equiv`` runs ``scripts/seq_equiv.sh`` with ``scripts/seq_equiv.ys``. We follow the
register-correspondence method (State Machines and Equivalence Checking, sections Register
Correspondence and Sequential Equivalence Checking) on the product machine of the two
designs (Verification of FSM Equivalence, section FSM Equivalence of the Product Machine):

* Both RTLs are read, flattened and optimised. In the revision the staged enable
  ``u_ring.staged_qam64`` is tied to 0 before the optimisation, which leaves the revision with
  5,518 cells against 5,517 in ``base`` at 05ebd9a (5,720 against 5,715 with the unpacked
  arrays of 89426e2).
* The ten SRAM macros and the four clock-gate cells are cut out (``expose -evert``). Their
  outputs become inputs shared by both designs and their input pins become compared outputs.
  Equal pins at every edge keep equal macro contents, so this cut loses nothing, and a pass on
  the cut designs holds for the whole (Digitale Hardware/Software-Systeme, section 4.3,
  Sequentielle Äquivalenzprüfung, on cuts and their false negatives).
* Signals of equal name are matched (``equiv_make``). ``equiv_simple -seq 2`` and
  ``equiv_induct -seq 1`` prove every match one clock edge after all matches held, for any
  inputs, so they hold in every state reachable from a pair of states in which the matched
  registers agree. Registers of the revision without a match are free.
* The ring's read data (``ring_out_data``, ``u_ring.ring_out_data``, ``u_ring.read_value``) is
  neither matched nor compared, because REVISION reads 0x0002 in the revision. Every other
  port is compared, ``llr_valid`` and ``llr_data`` among them.

Each proof obligation covers one edge, so it also holds when only some registers take an edge,
as with the two asynchronous clocks, a closed clock gate or an asynchronous reset that returns
equal values. ``async2sync`` and ``dffunmap`` only change how the step is written. The
design's immediate assertions are removed (``chformal -remove``). The proof is limited by its
hypothesis: it starts from a state in which every matched register holds the same value in
both designs, as after both resets, with the macros' contents equal.

.. list-table::
   :header-rows: 1

   * - case
     - command
     - result
   * - ``base`` against ``qam64``, enable tied low, at 8e385ae
     - ``make seq-equiv`` (``-t 1800``)
     - PASS, 13,918 of 13,918 ``$equiv`` cells proven, 403 s
   * - ``base`` against ``qam64``, enable tied low, at 05ebd9a
     - ``make seq-equiv`` (``-t 1800``)
     - PASS, 13,918 of 13,918 ``$equiv`` cells proven (12,912 by ``equiv_simple``, 500 by
       ``equiv_induct`` and 506 already by ``equiv_make`` and ``equiv_struct``), 597 s, 1.49 GB
   * - the same with the patches of 89426e2, before the packed arrays
     - ``make seq-equiv`` (``-t 1800``)
     - PASS, 13,849 of 13,849 ``$equiv`` cells proven (12,843 by ``equiv_simple``, 500 by
       ``equiv_induct`` and 506 already by ``equiv_make`` and ``equiv_struct``), 736 s, 1.48 GB
   * - ``base`` against ``qam64`` without the tie (``-n``), at 05ebd9a
     - ``seq_equiv.sh -n``
     - UNDECIDED, 30 cells unproven after 454 s (461 s at 89426e2): bit 41 of the snapshot,
       ``input_modulation`` of the bias stage, the exponent passed to it, ``shift_f5`` of the
       sequencer and the middle fields of the demapper
   * - ``base`` against the one-bit demapper change of the self-test, at 05ebd9a
     - ``seq_equiv.sh -n -s`` the bad copy
     - UNDECIDED, 2 cells unproven after 407 s (608 s at 89426e2): bit 0 of ``sign_field`` and of
       ``amplitude_field`` in the demapper

The last two cases left the same number of cells unproven in the same signals on both bases. They
show that the proof does not pass on designs that differ. An unproven cell only says that the
correspondence is not inductive there. It is not a counterexample from reset, so such a result is
reported as undecided and never as a pass or a proven difference.

An earlier attempt on ``base`` against itself, before ``dffunmap`` was added, left 4,664 of
13,343 cells to ``equiv_induct``, registers with an enable among them, and we stopped it in
``equiv_induct`` after about 20 minutes in all.

What was not run
----------------

* No proof on netlists was attempted.
* The trial on the s10 netlist was not repeated after the
  packed arrays of 4347e90.
* The simulations start the registers without reset at zero (Verilator's default), not at
  random values, and the proof assumes equal start values in both designs.
* No run has a free slot around a COMMIT (the bench's ``either``), so that path of
  ``compare_llr.py`` has not been exercised.
* The enable check reads the revision's bench model of CONTROL, not the register. That the
  register follows it is checked by the bench's own reads of CONTROL and by the proof.
* The ``base`` bench itself was not run on the revision. Its register checks expect REVISION
  0x0001 and CONTROL[1] reading 0, which the revision does not give, so the revision's own
  bench runs there with the ``base`` run list.
