64QAM revision patches
======================

The ``qam64`` revision is the frozen ``base`` tree with two patches, as planned in
``doc/qam64.rst``. ``make qam64-src`` copies the committed tree (``git archive HEAD``) to
``build/qam64/src`` and applies ``qam64_model.patch`` and then ``qam64_rtl.patch`` with
``git apply``. It stops with an error when a patch does not apply exactly. ``rtl/``, ``tb/``,
``tests/`` and ``model/`` of the checkout stay as they are. ``make qam64-bench`` builds the copy
and runs its testbench there with ``signoff run eco/jd_qam64_bench.toml --only
lock,design,bench``, writing to ``build/signoff/qam64_bench``. ``eco/jd_qam64_bench.toml`` holds
only what the function checks need, and is meant to be merged into the revision's layout
configuration.


Model patch
-----------

``qam64_model.patch`` adds 64QAM to the reference model (``model/``) and the case ``qam64`` to
``tests/cases/``. With the slot's 64QAM enable bit clear the patched model reproduces every
committed base case byte for byte, and the factorization, substitution and recursion are those
of the base in every slot. Its own test still misses the numerics limits on two random 16-code
slots at 26 to 28 dB (review row M8), so the patch stays out of the base tree, whose model test
must pass. ``make qam64-model-test`` runs it in the copy: on commit 92f9636 it gives 1,203 checks
passed and 2 failed and exits with 1.
``make qam64-format-draws`` runs the format draws of the numerics section in the copy, with
64QAM slots.


RTL and testbench patch
-----------------------

``qam64_rtl.patch`` changes three units; the other units are those of ``base``. No unit gains a
pipeline stage, so the slot schedule and the latency of the demapper (23 cycles) are unchanged,
and the engine takes the formats of the numerics section in every slot.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change
   * - ``jd_demapper``
     - Sign, amplitude and middle metrics of 64QAM (Q2) and fields 4 and 5 of the LLR word (Q5).
       The product stage also registers 3T and 5T, and the metric stage selects among the
       sums by the sign of X and by its region against T, 2T and 3T.
   * - ``jd_bias_sinr``
     - Gain and threshold constant 20,225 and h one larger for 64QAM (Q3). Codes 10 and 11 are
       64QAM only while the slot's enable is set, and 16QAM otherwise.
   * - ``jd_ring``
     - CONTROL[1] staged and committed, carried in bit 41 of the snapshot word. REVISION reads
       0x0002.

.. list-table::
   :header-rows: 1

   * - register
     - ``base``
     - ``qam64``
   * - REVISION (0x01)
     - 0x0001
     - 0x0002
   * - CONTROL[1] (0x02)
     - reads 0, writes ignored
     - qam64_enable, staged, reset 0, read back from the staged set

The patch leaves ``jd_mac_array`` and ``jd_sequencer`` as they are, so the packed register arrays of ``base`` (``runs/rtl_names.rst``) stay as they are. Its two new arrays in
``jd_demapper`` (``field0_middle``, ``field1_middle``) have two entries each, like the demapper's
other four. Read alone by read_verilog with ``-mem2reg`` and by read_slang followed by ``memory``,
the patched demapper has the same 348 register bits under the same names in both, as the ``base``
demapper does with its 234.

The testbench keeps its eleven ``base`` runs and their seeds. Its changes are:

* REVISION is expected as 0x0002 and CONTROL[1] reads back as written. The register model keeps
  CONTROL[1], and a slot's configuration matches only if the committed enable equals the one in
  the slot's configuration line, wherever one of the slot's codes is 10 or 11.
* ``workload`` sends the three ``base`` slots with the enable clear, as before, then resets
  ``rst_jd_n`` alone and sends slot 0 of the case ``qam64`` twice (K = 16, every code 64QAM). Every
  unstalled K = 16 slot must take exactly 62,560 cycles as the first slot after a reset and
  62,559 later. ``FIGURE slot_cycles`` is the most of the two 64QAM slots, and the ``base`` slots'
  figure is printed on a line of its own.
* The new run ``qam64`` sends the seven slots of the case ``qam64`` (enable set, set, set, clear,
  set, set, set in consecutive slots), the three of ``qam64_low`` and the sixteen of ``qam64_single``, the
  ``small`` and ``pair`` slots
  without a code 10 or 11 with the enable set, a COMMIT that clears the enable while a 64QAM
  slot computes, three headers around a COMMIT of the enable (one 400 ns after the header, which
  must keep the old enable, one before the header, which must take the new one, and one at a
  random distance), ``rst_jd_n`` alone during a 64QAM slot, and ``rst_ring_n`` alone, after
  which CONTROL must read 0x0001 and a slot with codes 10 and 11 must give 16QAM LLRs.

With the ``qam64`` run the bench has twelve runs, the most that the sign-off command accepts.

* The bench reads its case files from the folder given by ``+cases=DIR/``, by default
  ``tests/cases/`` as in ``base``. The sign-off of the revision's layout
  (``signoff/jd_qam64.toml``) runs from the ``base`` checkout, whose ``tests/cases`` holds only
  the ``base`` cases, so ``eco/signoff_design.py`` writes ``build/qam64/signoff.json`` for it:
  the copy's ``design.json`` with every RTL, bench, case and model path inside
  ``build/qam64/src`` and ``+cases=build/qam64/src/tests/cases/`` on each run.
  ``build/qam64/design.json``, which the flow reads and hashes, names only the sources and stays
  as it was. ``signoff run signoff/jd_qam64.toml --only lock,design,bench`` on commit 378715b
  passed ``design`` (14 items) and ``bench`` (16 items, ``bench_slot_cycles`` 62,560) in 86 s.
  Before the change the same command failed ``workload`` and ``qam64``, which found no
  ``tests/cases/qam64.*`` in the ``base`` checkout.

Every 64QAM slot of the case ``qam64`` is above 20 dB, so it runs at E = 9 or 10 in the formats
of the numerics section, as every slot does. Slots 5 and 6 are channel seeds 406 and 402 at
E = 10 (64QAM note, Q10). The case ``qam64_low`` (in the RTL patch)
adds 64QAM slots at E = 8, 6 and 2, where F = E, P = H and J = H - 2, down to J = -1 at E = 2. It is written by
``eco/gen_qam64_cases.py`` with the functions of ``model/gen_cases.py``, so it runs in a tree
with the model patch (``python3 eco/gen_qam64_cases.py`` in ``build/qam64/src``).

The same script writes the case ``qam64_single``. Its slot n has K = n + 1, and its last code (code
n) is the only 64QAM code among the K, so the sixteen slots put the single 64QAM code at each
position once. The other active codes are QPSK or 16QAM, and the codes past K are random. The
slots run at E = 6, 8, 9 and 10 in turn, with LLR scales from 0x02 to 0x10 chosen so that fewer
than 80% of the LLRs clamp. In every 64QAM slot of the cases ``qam64`` and ``qam64_low``, codes
0 and 1 are both 64QAM, so only this case has a 64QAM code alone at positions 2 to 15. The
``qam64`` run checks that each slot of the case has exactly one code 10 or 11 among its K with the enable set,
and that the sixteen positions are all present. The run's watchdog is 10 ms, up from 6 ms, because
the case adds 136 codes of slot time.


Results
-------

``make qam64-bench THREADS=4`` on commit aaab74e, whose ``base`` has the formats F, P and J of the
numerics section (the copy holds aaab74e with both patches):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - slots checked
   * - ``test=workload``
     - pass
     - 5 (3 at 16QAM, 2 at 64QAM)
   * - ``test=traffic``, seeds 1 and 2
     - pass
     - 16, 17
   * - ``test=slot_length``
     - pass
     - 18
   * - ``test=reset_mid_load``
     - pass
     - 20
   * - ``test=reset_handshake``, seeds 1, 2 and 3
     - pass
     - 112, 184, 112
   * - ``test=ring_write_mid_slot``
     - pass
     - 15
   * - ``test=reset_ring_alone``
     - pass
     - 3
   * - ``test=registers``
     - pass
     - 8
   * - ``test=qam64``
     - pass
     - 33

The sign-off command reports ``design`` and ``bench`` as passed and ``lock`` as not applicable,
because the copy has no reference folder beside it. ``make qam64-bench`` therefore runs
``signoff lock`` on the checkout first, which passed. The K = 16 slot with every code 64QAM took
62,560 cycles as the first slot after ``rst_jd_n`` and 62,559 as the next one, the same as
``base``, so the figure ``bench_slot_cycles`` is 62,560 against the limit of 82,944. The ``goals``
check itself was not run. The slot counts are those of the run on 05ebd9a, except ``test=qam64``,
which holds the case ``qam64_single`` as well (17 slots then, 33 now).

Each new part of the bench was seen to fail on a faulty copy of the revision's RTL, one fault per
copy, in the runs named in the last column. The copies were made from commit 89426e2, whose
``qam64`` run had no ``qam64_low`` slots, except the last one, made from 5cacbfa.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - middle metric of the negative side taken from the positive side (``jd_demapper``)
     - ``workload``, ``qam64``
   * - region 3 of the sign metric unreachable (``jd_demapper``)
     - ``workload``, ``qam64``
   * - codes 10 and 11 always 64QAM in ``jd_bias_sinr``, enable ignored
     - ``traffic`` seed 1, ``qam64``
   * - snapshot takes the staged enable in place of the committed one (``jd_ring``)
     - ``qam64`` (the header 400 ns before the COMMIT)
   * - ``rst_ring_n`` does not clear the staged enable (``jd_ring``)
     - ``qam64`` (CONTROL read after the reset)

A copy in which ``rst_ring_n`` does not clear the committed enable passed every run. No port can
show that fault, because the same reset returns every modulation code to QPSK, and a slot then
reads the enable only after a COMMIT, which copies the staged bit.

Single 64QAM code
~~~~~~~~~~~~~~~~~

The bias stage and the demapper decode the modulation of each symbol's own code, so the case
``qam64_single`` puts a lone 64QAM code at each of the sixteen positions. On ``aaab74e``,
``make qam64-bench THREADS=4`` passed ``design`` (14 items) and ``bench`` (16 items,
``bench_slot_cycles`` 62,560), and the ``qam64`` run checked 33 slots and 13,332 LLR words. Every
other run checked the slots of the table under Results.

The two checks of the case's shape failed as expected on a copy whose slot 2 had codes 0 and 2 at
64QAM and whose slot 3 had its 64QAM code moved from code 3 to code 2.


Logic and timing estimate
-------------------------

``jd_demapper`` alone, synthesized with the flow's yosys and ABC commands on the slow library and
timed without wires, has the following figures. They are estimates for the first ``qam64``
synthesis, which the layout runs replace.

.. list-table::
   :header-rows: 1

   * - demapper
     - cells
     - area
     - latest arrival at the metric registers
   * - ``base``
     - 4,784
     - 51,214 µm²
     - 4.47 ns
   * - ``qam64``
     - 10,580
     - 110,140 µm²
     - 4.93 ns

The demapper adds 5,796 cells, about 400 more than the sketch of Q9, and its metric path is
0.46 ns longer, close to the 0.48 ns of Q4.

``scripts/unit_cells.tcl`` (the script of ``make unit-cells``) gives these counts without buffers
for the units that the patch changes, on 85b568d and on the copy of 89426e2:

.. list-table::
   :header-rows: 1

   * - unit
     - ``base`` cells
     - ``qam64`` cells
     - added cells
     - added flip-flops
   * - ``jd_demapper``
     - 4,369
     - 9,616
     - 5,247
     - 112
   * - ``jd_bias_sinr``
     - 5,732
     - 6,184
     - 452
     - 21
   * - ``jd_ring``
     - 1,099
     - 1,131
     - 32
     - 4
   * - ``jd_sequencer``
     - 10,540
     - 10,539
     - -1
     - 1

The four units add 5,730 cells, against the 8% allowance of about 6,400. The units that the
patch does not touch came out 2,127 cells larger in the same run (each lane 10,558 against
11,028, and the array and the reciprocal unit), so the sum is 95,674 against 87,817. Two runs of
the script on ``base`` gave the same counts, so the spread follows the rest of the netlist and
not the run. It is larger than the margin that Q9 leaves, and only the flat synthesis of the
revision can tell whether the count fits.


Metric path
-----------

The placed and clock-tree databases of the first ``qam64`` layout run missed setup at the slow
corner by 1.10 to 1.28 ns, and every worst path ran from the low partial product to
``metric_amplitude`` of the demapper, about 45 gate levels. The sign of the sum ``low + high``
selected every pair of 64QAM sums there and drove about 300 select bits, and the selects by
region were a chain of three multiplexers behind it. The product stage of the same database has
0.14 ns of slack, so the change stays in the metric stage.

Commit 013857b forms the 64QAM sums on the sign of X taken from bit 23 of the high partial
product. That bit is a register, and it has the sign of X because the low partial product is
below 256 times the gain. It inverts the partial products ahead of the adders, so each 64QAM sum
is formed once on \|X\| and not once for each sign, and the regions against 2T and 3T take one
comparison each. The 64QAM sign metric adds the threshold multiples with the same inversion. The
sign of the sum now selects only the QPSK and 16QAM sums, which are those of ``base``. The metric
stage has 14 adders in place of 19.

Commit 3ad220b decodes each select of a metric once from the region flags, the sign of the sum
and the modulation, and applies it to its sum in one AND-OR level, so that a late flag passes one
buffer tree on the way to the 34 metric bits. It also forms \|X\| - T on operands inverted the
other way, which takes out a dense operand that 013857b had added. Neither commit adds a register
or changes a register name, and the latency is unchanged.

We timed the demapper in three ways at the slow corner, all with the flow's yosys and ABC
commands and OpenSTA. The first synthesizes ``jd_demapper`` alone and times it without wires,
and the second times the flat synthesis of ``jd_top`` (``flow/synth.tcl``) with
``flow/jd_func.sdc`` without wires and with an ideal clock. The third places ``jd_demapper`` alone
with the flow's fitted wire estimates, after the synthesis buffers are removed, and repairs it
with the placement stage's ``repair_design`` margins and ``repair_timing`` settings, once as
written and once with ``-skip_buffering``, at 50% utilization and 0.60 density and at 40% and
0.70. That short OpenROAD script is not part of the flow. On the demapper before 013857b it gives
-1.50 ns on ``metric_amplitude`` and -0.53 ns on ``metric_sign``, close to the layout run's -1.10
to -1.28 ns and -0.59 ns.

.. list-table:: Latest arrival at the metric registers, ``jd_demapper`` alone, no wires
   :header-rows: 1

   * - demapper
     - ``metric_sign``
     - ``metric_amplitude``
     - ``metric_middle``
     - area
   * - before 013857b
     - 5.01 ns
     - 4.97 ns
     - 4.96 ns
     - 108,386 µm²
   * - 013857b
     - 4.91 ns
     - 4.82 ns
     - 5.19 ns
     - 98,855 µm²
   * - 3ad220b
     - 4.92 ns
     - 4.81 ns
     - 4.64 ns
     - 97,252 µm²

.. list-table:: Worst slack at the metric registers
   :header-rows: 1

   * - demapper
     - flat ``jd_top``, no wires
     - placed alone, 50%
     - placed alone, 50%, sizing only
     - placed alone, 40%, sizing only
   * - before 013857b
     - -2.44 ns (``metric_sign``)
     - -1.50 ns (``metric_amplitude``)
     - -0.94 ns (``metric_amplitude``)
     - -1.17 ns (``metric_sign``)
   * - 013857b
     - -3.40 ns (``metric_sign``)
     - not run
     - not run
     - not run
   * - 3ad220b
     - -3.01 ns (``metric_sign``)
     - -0.21 ns (``metric_sign``)
     - -0.53 ns (``metric_sign``)
     - -0.22 ns (``metric_amplitude``)

Without wires the demapper alone gains about 0.1 ns, and the flat netlist loses 0.6 ns. The flat
figures follow the nets that synthesis leaves without buffers. In 3ad220b bit 23 of the high
partial product drives 119 loads from a ``dfrbpq_1`` (2.9 ns on that net alone), and before
013857b the sign of the sum drove 280 (3.1 ns). The floorplan removes the synthesis buffers and
placement buffers these nets again, so we take the placed figures as the better guide. There
3ad220b gains 0.4 to 1.3 ns, and ``metric_sign`` is the worst group in two of the three. Only a
layout run of the revision can show whether the 1.10 to 1.28 ns are closed.

The function checks passed on both commits:

* ``make qam64-bench THREADS=2`` passed ``design`` and ``bench`` with the twelve runs and the slot
  and word counts of the table under Results, and ``bench_slot_cycles`` 62,560.
* ``scripts/seq_equiv.sh`` and ``scripts/regression_compare.sh -e 1`` (the commands of
  ``make seq-equiv`` and ``make regression-compare``), run on a copy of the output of
  ``make qam64-src``, passed. The proof took 421 s on 3ad220b, with 13,918 of 13,918 ``$equiv``
  cells proven, and the comparison found no difference among 71,418 words in 11 of 11 runs.

Open points
-----------

* The two random 64QAM slots of row M8 still miss the numerics limits in the model test.
* The word file of Q7 is not written. The sign-off command does not accept a testbench that
  writes files, so the ``llr_`` words of the two revisions would have to be compared from lines
  printed to the run logs.
* The revision's register ``config_qam64`` on ``clk_jd`` now loads from the snapshot word, so the
  layout configuration must list it among the targets of the snapshot crossing.
* The faulty copies and the unit cell counts above predate the packed arrays of 4347e90 and were
  not made again on them.
