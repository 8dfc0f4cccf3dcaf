Runs s20 and q05: logic depth cut for timing margin
==================================================

Release 1.0 passed sign-off by 0.027 ns (base) and 0.028 ns (64QAM revision) after the ECO,
from routed slacks of -0.203 and -0.227 ns. A rebuild of release 1.0 on a second machine of the
same kind (15 cores, 48 GiB) ran ``make release RELEASE_THREADS=7`` on a clean checkout of
99175df with an empty build folder. Its report gave these figures:

- Synthesis, placement, the clock tree and global routing repeated release 1.0 to the digit
  (base: placed -0.184 ns, after the tree -0.154 ns, global route -0.818 ns and -0.511 ns after
  repair; 64QAM: placed -0.163 ns, after the tree -0.172 ns).
- Detailed routing did not. The base had 54 antenna nets against 50 in s16 and was routed at
  -0.171 ns (TNS -0.189) against -0.203 ns. The revision had 31 against 33 and was routed at
  -0.166 ns (TNS -0.719) against -0.227 ns.
- After the ECO and the touch-up the base stood at +0.011 ns (s16 +0.027) and the revision at
  -0.057 ns (q04 +0.022).
- Base sign-off: ``SIGNOFF FAIL jd-base (not signed off): 28 passed; failed: record``, from
  ``excepted_endpoints: 2498, recorded as 2500``. Its setup was +0.0097 ns and its hold +0.047 ns.
- 64QAM sign-off: ``fail setup/func/slow_1p08V_125C: -0.056609 ns``, ``u_sequencer.phase[2]_reg/Q``
  to ``u_sequencer.step[2]_reg/D``, two of 13,872 endpoints. The kernel's OOM killer then ended
  that sign-off run during its DRC (8.8 GB resident), beside the base's sign-off, the gate-level
  comparison and the own checks, so it wrote no verdict.

So the verdict of release 1.0 rests on 0.03 to 0.08 ns of router variation. The worst paths of
the rebuild were logic depth and not wire:

- ``u_sequencer.phase`` and ``unit_index`` to ``step``, ``outer`` and the other counters (45
  cells, 7.4 ns of data path).
- ``u_sequencer.record_column`` to ``bank_write_data``.
- The lanes' 16 x 16 products (lane 1 ``b_im[8]`` to ``p_ii[24]``).

We read the same cones on release 1.0's own routed databases at the slow corner, with an
OpenROAD query that is not kept in the repository. In the revision, 113 endpoints were within
0.2 ns, and most of them ran from ``unit_index`` through the issue decision (``op_issue``) to
the counters, the macro address registers and ``pending``/``loading``.

Routing that differs between machines
-------------------------------------

The rebuild ran release 1.0's inputs at the same thread count on a machine of the same kind.
Detailed routing there differed from s16 and q04, although every stage before it gave the
same figures. We read ``flow/route.tcl`` for a source of that difference in the project's
scripts. It iterates only over database collections in their stored order, it keeps its
dictionaries in insertion order, and it sets no seed and no time limit, so the difference lies
in the tools, from the antenna repair at global route on. The flow repeats exactly on one
machine at a pinned thread count (s15 and s16 are equal in every figure). Across machines only
timing margin can keep the verdict, which is why the target below asks for it.

RTL changes
-----------

Each change keeps the schedule and every output of release 1.0, cycle for cycle.

- Sequencer, ea15840:

  - The phase and counter registers take a next state formed once for an advance and once for
    a stall, and ``advance`` picks one in front of the registers.
  - The busy bit of a broadcast entry is looked up from ``unit_index``, ``outer`` and ``inner``
    in both halves before the op generation chooses.
  - The bank selects of the stage 7, 8 and 11 writes are registered a cycle ahead from the stage
    before (24 flip-flops).

- Sequencer, 8a120b9: the stage 8 tree-write destinations (``pivot_request``,
  ``hold_load_now``, the scale start, ``direct_tree``) are registers loaded from stage 7. A
  placement of ea15840 had put ``record_dest[28]`` to ``u_rsqrt.stage1_high`` at -0.78 ns.
- MAC lane, 8497915: the b operands are registered as radix-4 Booth digits, one copy per
  multiplier, and the products are formed from them (64 flip-flops a lane).

Proofs and tests
----------------

- ``make release-equiv`` passes.

  - Base against release 1.0: 10,432 of 10,432 equivalences in 297 s.
  - 64QAM revision against release 1.0's revision: 11,110 of 11,110 in 400 s.
  - Both proofs cut the MAC lanes out, and ``make lane-equiv`` proves the lanes apart:
    ``booth_product`` equals ``a * b`` for all 4,294,967,296 signed pairs, and the lane equals
    release 1.0's lane with those functions in place of its products (1,082 equivalences).

- Without the cut, the sequencer change alone was proved for both revisions (13,918 and 14,596
  equivalences).
- The locked bench passes unchanged, with 62,560 cycles a slot. The revision's bench passes 16
  of 16.
- ``make regression-compare`` on the present RTL (072bd55), the LLRs of the 64QAM revision with
  its enable clear against the base's: 11 of 11 runs, 71,418 words equal, cycle for cycle.
- CI of 1b764ec: coverage is 99.87% of lines and 99.56% of branches.
- Mutants of the new draw are 93.3% of all and 80.0% of control. The survivors are 18, 28,
  90, 91, 98 and 110.

What ran
--------

- Runs s20 (base) and q05 (64QAM revision) are the layouts of commit 8a120b9.
- They ran as ``make pdn VARIANT=base THREADS=7`` followed by ``make -k -j 2
  release-layout-base release-layout-qam64 RELEASE_THREADS=7`` on a clean checkout. Up to 15
  other threads shared the machine (sign-off runs, proofs, CI), so the stage times below are
  longer than those of release 1.0.
- Trial P2 placed the base with a lane whose operand registers drive at most eight loads each:
  three copies of each Booth digit and four of each a operand (``make place VARIANT=base
  THREADS=4``).

Figures at the slow corner (WNS / TNS in ns, and endpoints within 0.2 ns of setup):

.. list-table::
   :header-rows: 1

   * - stage
     - s16 (release 1.0)
     - s20
     - q04 (release 1.0)
     - q05
   * - synthesis, cells without buffers / flip-flops
     - 76,226 / 6,537
     - 79,256 / 6,821
     - 83,340 / -
     - 82,486 / 6,962
   * - placed
     - -0.184 / -0.65
     - -0.111 / -0.18 / 196
     - -0.163
     - -1.391 / -3.41 / 158
   * - after the tree
     - -0.154
     - -0.014 / -0.04 / 275
     - -0.172
     - -1.267 / -2.96 / 198
   * - global route, before / after repair
     - -0.818 / -0.511
     - -0.716 / -0.489 (TNS -14.0, 585 near)
     -
     - -1.406 / -1.224 (TNS -13.4, 608 near)
   * - routed (flow's extraction)
     - -0.203 / -0.20 / 15
     - -0.547 / -1.49 / 41
     - -0.227 / -0.91 / 113
     - -0.860 / -3.50 / 38
   * - hold after routing, slow / fast
     - -0.005 / +0.006
     - +0.056 / +0.019
     -
     -
   * - router: violations / antenna nets
     - 0 / 50
     - 0 / 47
     - 0 / 33
     - 0 / 48
   * - register skew after the tree, slow / fast
     - 0.319 / -
     - 0.339 / 0.188
     -
     - 0.322 / 0.127

The endpoint counts of s16 and q04 come from the same query on release 1.0's databases. Both
chains were stopped in the ECO's first round, so neither has ECO, touch-up or sign-off figures.
Stage times at seven threads on the shared machine (base / revision): synthesis 192 / 226 s,
placement 1,470 / 1,645 s, the tree 756 / 1,125 s, routing 8,038 / 8,868 s (release 1.0 at
seven threads side by side, base: placement 998 s, the tree 539 s, routing 4,046 s).

Where s20 stands
----------------

The cones that the RTL changes aimed at are out of the near endpoints of s20's routed
database:

- No sequencer register is among the 41 endpoints within 0.2 ns (release 1.0's revision had
  113, most from ``unit_index`` through ``op_issue``).
- The lanes' products are at +0.061 ns and above (s16: -0.203 ns).

The routed WNS is worse than release 1.0's, from cones that the changes did not touch:

- ``ce_valid`` to ``u_loader.ce_ready`` (-0.547 ns) and to ``u_loader.inv_write``
  (-0.246 ns). The input path carries three hold delay cells (``dlygate4sd3_1``, 1.85 ns at
  slow) between the port and the first gate, put there by the hold repair. Hold repair after
  the tree started from -0.795 ns at slow and -0.457 ns at fast. The cells are not in the
  tree stage's database, where the worst hold slack from ``ce_valid`` at fast was +0.106 ns
  (``u_loader.snapshot_request``). The repair at global route put them in: on that stage's
  database, with the global-route estimate, they leave +0.346 ns at fast and +1.448 ns at slow,
  and on the routed database +0.535 ns at fast. So the repair put in far more delay than any
  endpoint of the path needs, and it costs only setup. The route stage's log shows why hold
  repair ran at all: with the global-route estimate, hold stood at -0.999 ns at fast (TNS
  -90.2 ns, 601 endpoints) and -0.615 ns at slow, where the tree stage had ended at +0.050 and
  +0.071 ns and the routed extraction later gave +0.019 and +0.056 ns. The repair inserted 28
  hold buffers and still left -0.298 ns at fast. In s16 the same estimate gave -0.274 ns at
  fast and the repair inserted 85 hold buffers. The global-route estimate of hold is therefore
  far from the extraction on both runs, and the ECO repairs hold on the extraction anyway.
- ``u_sequencer.wb_shift_early`` to the lane results, -0.120 ns (15 endpoints of lane 2).
  The shift amount drives the write-back shifter of all four lanes.
- ``u_mac_array.scale_pre_shift`` to the vector buffer's ``entry[*].word``, from +0.085 ns.

Where q05 stands
----------------

The revision's placement put ``u_rsqrt``'s stage 3 registers (stage3_base, stage3_correction)
at x = 1,369 to 2,406 um, up to the core's east edge, while stage 2 is centred at x = 1,609 um.
In q04 both stages were within x = 979 to 1,672 um. The ``stage2_error`` to
``stage3_correction`` path then took about 2 ns of wire buffers (-1.391 ns placed, -1.267 ns
after the tree, -1.224 ns after repair at global route). The unit's RTL did not change.
``stage3_base`` holds a constant (its D input and reset are tie cells), so only its loads and
the scan chain place it. Routed, q05 stands at -0.860 ns. Its worst paths are
``stage2_error`` to ``stage3_correction`` (-0.86 ns) and the ``ce_valid`` input path
(-0.85 ns), and lane 1's ``b_im_digits_ri`` to ``p_ri`` at -0.47 ns (its multiplier spread
wider in this placement).

Trial P2
--------

The lane with operand registers that drive at most eight loads placed the base at +0.011 ns
(TNS 0, 244 endpoints within 0.2 ns), against -0.111 ns for s20. Its cost is 1,152 flip-flops
(7,973 in all) and 0.080 mm2 of cells (1.093 mm2 without buffers, +7.9%). That is about 3.4
points of utilization, which would take the 64QAM revision above 53% plus or minus 0.5 on the
frozen outline. So it was not taken, and main keeps the lane of 8497915.

Memory of the release
---------------------

The peak resident memory of every job that ``make release`` runs beside another was measured on
release 1.0's results (the build folders of s16 and q04), with ``scripts/peak_memory.py``, which
samples the whole process tree of a command every second. The machine was shared with other
runs, so the durations are longer than release 1.0's.

.. list-table::
   :header-rows: 1

   * - job
     - threads
     - peak of the process tree
     - largest single process
     - duration
   * - sign-off run, base
     - 7
     - 21.8 GiB
     - 8.3 GiB (the sign-off command itself)
     - 5,014 s
   * - sign-off run, 64QAM revision
     - 7
     - 21.4 GiB
     - 9.4 GiB (the sign-off command itself)
     - 6,270 s
   * - own checks, base
     - 2
     - 4.0 GiB
     - 3.9 GiB (KLayout, strict SRAM antenna deck)
     - 3,679 s
   * - own checks, 64QAM revision
     - 2
     - 4.0 GiB
     - 4.0 GiB (KLayout, strict SRAM antenna deck)
     - 2,864 s
   * - gate-level LLR comparison
     - 2
     - 5.2 GiB
     - 2.7 GiB (C++ compiler)
     - 8,134 s

The old schedule ran both sign-off runs, both sets of own checks and the comparison at once:
up to 56 GiB against 47 GiB of memory, which is how the rebuild lost its 64QAM sign-off. The
sign-off runs now go one after the other, each with its own checks beside it, and the
comparison runs beside both: 31.0 GiB at most while the base's run lasts and 30.7 GiB while the
revision's does. These are sums of peaks, which fall at different times. With release 1.0's
durations (sign-off 4,573 and 4,730 s, comparison 6,615 s) this adds about 2,700 s to the
release. Within one sign-off run, DRC runs several KLayout decks at once (up to 4.85 GiB each,
about 15 GiB together), and the sign-off command itself holds 7 to 9.4 GiB from about its tenth
minute on, which matches the 8.8 GB process that the OOM killer ended on the rebuild.

Not done
--------

- The margin target (routed WNS of at least +0.10 ns before the ECO, sign-off setup of at
  least +0.10 ns, both revisions) is missed by this first attempt.
- No ECO, sign-off, own checks or gate-level comparison ran on s20 or q05, and release 1.1 was
  not built.
- Next steps: hold repair left to the ECO's extraction instead of the global-route estimate
  (the ``ce_valid`` path), the write-back shift of the lanes, and a placement of ``u_rsqrt``
  that keeps its stages together.
