Runs s21 to s23, q06 and q07: second and third attempts at the timing margin
============================================================================

The specification's timing margin asks for a routed WNS of at least +0.10 ns at the slow
corner before the ECO and a sign-off setup slack of at least +0.10 ns, in both revisions, so
that the ECO repairs only hold and electrical limits. The first attempt (runs s20 and q05,
``s20_margin.rst``) routed at -0.547 ns (base) and -0.860 ns (64QAM). This record holds the
second attempt (runs s21 and q06 of commit bbd3c62), two trials on the way (run s22 of commit
2954d7b, and placement trial P3), and the third attempt (runs s23 and q07 of commit 2f49944).

Second attempt: what changed and why
------------------------------------

Each change answers a path or a figure of s20 or q05.

- Hold repair at global route is gone (``flow/route.tcl``, bbd3c62). On s20's databases the
  global-route estimate of the clock wires put the clk_jd register mean at 2.332 ns (slow) and
  1.183 ns (fast), against 1.807 and 0.792 ns with the placement estimate after the tree and
  1.885 and 0.870 ns from the routed extraction, and spread the arrivals unevenly (0.68 ns
  between launch and capture of ``u_sequencer.mf1_data``). The hold repair that ran on it put
  three delay cells (1.85 ns at slow) on the ``ce_valid`` input path, which then routed at
  -0.547 ns. Hold is now repaired after the tree and in the ECO, on the extraction.
- The ECO repairs no setup (``eco_setup_repair 0`` in ``flow/config.tcl``): no useful skew and
  no ``repair_timing -setup``. Clock trim of late registers stays. 35d4e9e then keeps the
  round that meets hold and lets the rounds go on while a negative hold slack improves.
- RTL, e5f9a60: the write-back shift is registered once for each lane (its one register drove
  the shifters of all four lanes, and the path spent 3.7 ns from its Q to the shifter's selects
  on fanout and wire; routed -0.120 ns in s20), the imaginary scaling shifter has its own copy
  of the shift (1.16 ns of buffer tree on the shift bits; +0.085 ns), and each multiplier of a
  lane has its own copy of the a operand (1.0 ns of buffer tree before the first partial-product
  gate; +0.061 ns). 147 flip-flops more.
- RTL, 4c3743e: ``u_rsqrt`` registers only the stage 3 bits that the result reads. Below bit 17
  the stage 3 base is the constant 2^16, so of the correction's 16 low bits only the carry into
  bit 17 counts, which is ``correction[16]``. Release 1.0 held the constant bits in flip-flops
  with tie cells on D and kept 16 correction bits that nothing read; in s20 and q05 placement put
  them and the adder at the core's east edge (x up to 2,399 um), and q05 routed
  ``stage2_error`` to ``stage3_correction`` at -0.860 ns. 34 flip-flops fewer.

Proofs and tests of the second attempt's RTL
--------------------------------------------

- Locked bench: 15 of 15, 62,560 cycles a slot. 64QAM bench: 16 of 16.
- ``make release-equiv`` on bbd3c62: base 10,348 of 10,348 equivalences in 285 s, 64QAM
  11,026 of 11,026 in 289 s, lanes cut out; ``make lane-equiv``: the Booth product equals
  ``a * b`` for all 2^32 pairs, then 160 operand and 954 further equivalences. lane-equiv pairs a
  copy of a multiplicand register (named after it with a suffix) with a wire of that name in
  the reference.
- Seen failing: lane-equiv on a lane whose ``a_re_ri`` loads the imaginary half (16 operand
  equivalences unproven), and the base proof on a sequencer whose lane 3 copy of the shift
  loads the stage 6 shift always (5 equivalences unproven, all on lane 3's ``wb_shift``).
- ``make regression-compare`` on bbd3c62: PASS, 11 of 11 runs, 71,418 words.
- CI of bbd3c62 on a clean checkout with an empty HOME (beside two layout runs): passed in
  12 min 21 s; coverage 99.87% of lines and 99.56% of branches; mutant survivors 18, 28, 90,
  91, 98 and 111 (111 is the former 110, ``mf0_enable`` stuck at 1, renumbered with the
  sequencer's lines).

What ran
--------

Runs s21 (base) and q06 (64QAM revision) are the layouts of commit bbd3c62: ``make pdn
VARIANT=base THREADS=7`` and then ``make -k -j 2 release-layout-base release-layout-qam64
RELEASE_THREADS=7`` on a clean checkout with an empty build folder. CI, the proofs and run s22
shared the machine, so stage times are not comparable with release 1.0's.

Figures at the slow corner (WNS / TNS in ns / endpoints within 0.2 ns):

.. list-table::
   :header-rows: 1

   * - stage
     - s20
     - s21
     - q05
     - q06
   * - synthesis, cells without buffers / flip-flops
     - 79,256 / 6,821
     - 80,366 / 6,935
     - 82,486 / 6,962
     - 84,791 / 7,076
   * - placed
     - -0.111 / -0.18 / 196
     - -0.324 / -2.78 / 196
     - -1.391 / -3.41 / 158
     - -0.185 / -0.44 / 264
   * - after the tree
     - -0.014 / -0.04 / 275
     - -0.094 / -0.27 / 135
     - -1.267 / -2.96 / 198
     - -0.133 / -0.38 / 224
   * - hold after the tree, slow / fast
     - +0.071 / +0.050
     - +0.090 / +0.050
     -
     - +0.097 / +0.050
   * - global route, before / after repair
     - -0.716 / -0.489 (585 near)
     - -0.599 / -0.256 (TNS -2.33, 611 near)
     - -1.406 / -1.224 (608 near)
     - -0.827 / -0.261 (TNS -1.57, 640 near)
   * - hold at global route (estimate), slow / fast
     - after repair -0.298 fast
     - -0.110 / -0.459, not repaired
     -
     - -0.318 / -0.610, not repaired
   * - register skew after the tree, slow / fast
     - 0.339 / 0.188
     - 0.299 / 0.113
     - 0.322 / 0.127
     - 0.317 / 0.114
   * - routed (flow's extraction)
     - -0.547 / -1.49 / 41
     - -0.131 / -0.131 / 8
     - -0.860 / -3.50 / 38
     - +0.108 / 0 / 1
   * - hold after routing, slow / fast (TNS at fast)
     - +0.056 / +0.019
     - +0.015 / -0.035 (-0.173)
     - -
     - +0.051 / -0.106 (-1.212)
   * - router: violations / antenna nets / diodes
     - 0 / 47 / -
     - 0 / 35 / 464
     - 0 / 48 / -
     - 0 / 59 / 362
   * - stage times: placement / tree / routing
     - 1,470 / 756 / 8,038 s
     - 1,699 / 586 / 4,634 s
     - 1,645 / 1,125 / 8,868 s
     - 1,666 / 590 / 4,989 s

Both chains were stopped in the ECO's first round, to make room for the third attempt; neither
has ECO, touch-up or sign-off figures. The hold misses after routing are small and sit where
the ECO repairs them on the extraction (``test_mode`` to ``u_ring.config_*``, -0.035 ns in the
base; the loader's write data to the sequencer's matched-filter registers, -0.106 ns in the
revision).

Where the paths went
--------------------

Placed (ideal clocks), the endpoints within 0.2 ns of s21 against s20, by cone:

- ``wb_shift`` to the lane results: +0.130 ns in s20, none within 0.2 ns in s21.
- The scaling shift to the vector buffer words: +0.056 ns in s20, +0.111 ns in s21 (the copy).
- The lanes' products: -0.111 to +0.118 ns in s20, -0.165 to +0.188 ns in s21; they move with
  each placement by about 0.1 ns either way.
- Lane 0's result to ``u_rsqrt``'s stage 1 (the pivot into the reciprocal square root):
  -0.048 ns in s20, -0.324 ns in s21.

After the tree the worst paths of s21 are lane 0's result to ``u_rsqrt.stage1_high`` (-0.094
ns, 45 cells and 7.1 ns of data path: the pivot's clamp, the request gate, the OR with the bias
stage's request, the normalization and the seed tables), then the products (+0.049 ns) and
``u_demapper.partial_low`` to ``metric_sign`` (+0.096 ns). In q06 they are
``u_demapper.partial_low`` to ``metric_sign`` (-0.133 ns; its last gate, a nand3_1, drives
60 fF of wire for 0.71 ns) and lane 0's result to ``u_rsqrt.stage1_square`` (-0.129 ns). The
``u_rsqrt`` stage 3 path of q05 (-1.267 ns after the tree) is gone: q06 is 1.13 ns better
there.

Routed, the revision meets the margin: q06 stands at +0.108 ns with one endpoint within
0.2 ns. The base misses it by one endpoint: s21's only negative slack is
``u_mac_array.lane[3].u_lane.shift_2[1]`` to ``acc_im[22]`` (-0.131 ns), and the next ones are the
same family (+0.07 ns) and lane 0's result to ``u_rsqrt.stage1_high`` (+0.08 ns). The worst path
of q06 is of the same family too, lane 1's ``shift_2`` to ``acc_im[30]`` (+0.108 ns). The path
decodes the 5-bit shift into the rounding constant 2^(n-1), selects the base of the sum in one
AND-OR level and adds three 40-bit terms; 1.2 ns of it is the decode, and three weak gates
(a221oi_1, o21ai_1, nand3b_1) drive 40 to 80 fF of routed wire there for 0.6 to 0.9 ns each.
The ``ce_valid`` input path of s20 is gone, and the write-back shift, the scaling shift and
``u_rsqrt``'s stage 3 are out of the endpoints within 0.2 ns.

Why the cones are deep: ABC's one required time
-----------------------------------------------

Synthesis maps the flat netlist with one ABC call (``flow/synth.tcl``) and a delay target of
the clock period. On s21's netlist (commit bbd3c62) ABC reported ``Cannot meet the target
required times`` for 8,138 ps and, in a trial, for 6,000 ps alike. With the kit's wire-load
model it timed the mapped netlist at 977,938 ps; without it, in a separate ABC run on the same
input, at 15,558 ps, from an input of the mapped netlist (a register output or a port) with 655
loads (2.5 pF) that ABC does not buffer (``buffer -c``: "the gain value (300) is too low").
When the target cannot be met, the mapper takes the delay of the deepest cone as the one
required time of every output and recovers area on every other cone up to it, so cones that
need delay mapping, such as the 17-bit negation of the lanes' initial value, come out as
ripple chains of nand2/nor2 gates (s20's routed path from ``init_held`` to ``init_im``). With a target of 6,000 ps the
netlist had the same cell count and area. Mapping without area recovery (``map -r``) gave
157,477 gates against 73,434 and an area of 1,237,437 against 685,359 in ABC's units (+80%),
which the frozen outline cannot take. A selection of the lanes' cells by their source
attribute reached 9,709 of their gates only, so a separate ABC call for each unit would need a
hierarchical read, which the slang frontend gives only with an experimental option. None of
this was taken; the RTL changes above and below act on the cones themselves.

Third attempt
-------------

Two RTL changes, each at a path of the second attempt, and the ECO's round selection:

- 2954d7b (with 82a81f0, names only): the pivot's clamp leaves the path into ``u_rsqrt``'s
  tables. The sequencer sends the raw pivot and a clamp flag; ``u_rsqrt`` normalizes the
  request value and the value that a clamped pivot stands for (1, ORed with the bias stage's
  request register, as release 1.0's OR gave) side by side, and the flag chooses between them
  in front of the tables. The unit's input for every request is release 1.0's. Reason: s21's
  and q06's worst paths after the tree (-0.094 and -0.129 ns).
- 2f49944: the lanes' rounding constant 2^(n-1) is decoded from ``shift_1`` into a register of
  its own, ``start_constant_2``, which holds it when a sum starts from it and zero otherwise.
  It replaces ``shift_2`` and ``base_start_2``, which served only that term (27 flip-flops more
  a lane). Reason: the only routed miss of s21 and the worst routed path of q06.
- 35d4e9e: the ECO keeps a round that meets hold before one that does not, and goes on while a
  negative hold slack improves (its rounds repair no setup any more).

Proofs and tests:

- Locked bench: 15 of 15, 62,560 cycles a slot, on 2954d7b, 82a81f0 and 2f49944.
- ``make release-equiv`` on 82a81f0: base 10,282 of 10,282 in 237 s, 64QAM 10,960 of 10,960 in
  276 s; lane-equiv 160 + 954. The first proof of 2954d7b left 16 equivalences unproven on
  ``u_rsqrt.in_value``, a name that both sides had but that now carried the raw value; the
  input was renamed ``in_raw_value`` (82a81f0), and the proof passed. Seen failing: with 2 in
  place of 1 as the value of a clamped pivot, the base proof leaves 5 equivalences unproven
  (``u_rsqrt.normal`` and ``pairs``).
- ``make lane-equiv`` on 2f49944: 160 + 908 equivalences; with the constant shifted one bit too
  far it fails (64 unproven). ``make release-equiv`` on 2f49944: base 10,282 of 10,282 in 244 s,
  64QAM 10,960 of 10,960 in 290 s, lane-equiv 160 + 908.
- ``make regression-compare`` on 82a81f0 and again on 2f49944: PASS, 11 of 11 runs, 71,418
  words.
- ``make mutant-proofs``: 17 of 17 for the base (on 2954d7b before the rename) and 17 of 17 for
  the 64QAM revision (on 1fe6440, the same RTL as 2954d7b), and 17 of 17 for each again on
  2f49944.

Run s22 placed and built the tree for the base of 2954d7b alone (``make cts VARIANT=base
THREADS=4``, beside s21 and q06): placed -0.392 ns (TNS -1.55, 198 endpoints within 0.2 ns),
after the tree -0.072 ns (TNS -0.072, 193), hold +0.069 / +0.050 ns, register skew 0.257 /
0.091 ns. The pivot path into ``u_rsqrt`` is its worst at both stages, as in s21 (-0.094 ns
after the tree), and placement decides it: ``u_rsqrt``'s stage 1 registers spread over x = 780
to 2,378 um between lane 0's results (x about 2,000 um, y 1,100 to 1,250 um), the bias stage's
request register and the scaling logic at the east edge, and s22's worst placed path ends in
five wire buffers (1.1 ns) in front of ``stage1_seed[5]``.

Trial P3 placed the same netlist with ``-timing_driven_net_weight_max 5`` (the placer's default
is 1.9) and reached s22's placement to the digit (-0.392 ns, TNS -1.549 ns, the same
timing-driven log), so the option does not act in this placer, and it was not kept.

Runs s23 (base) and q07 (64QAM revision) are the layouts of commit 2f49944, started like s21
and q06 on a clean checkout with an empty build folder, beside the proofs only.

Figures at the slow corner (WNS / TNS in ns / endpoints within 0.2 ns), against the second
attempt:

.. list-table::
   :header-rows: 1

   * - stage
     - s21
     - s23
     - q06
     - q07
   * - synthesis, cells without buffers / flip-flops
     - 80,366 / 6,935
     - 80,197 / 7,039
     - 84,791 / 7,076
     - 83,070 / 7,180
   * - placed
     - -0.324 / -2.78 / 196
     - -0.097 / -0.10 / 137
     - -0.185 / -0.44 / 264
     - +0.050 / 0 / 268
   * - after the tree
     - -0.094 / -0.27 / 135
     - -0.160 / -0.16 / 135
     - -0.133 / -0.38 / 224
     - +0.088 / 0 / 199
   * - hold after the tree, slow / fast
     - +0.090 / +0.050
     - +0.057 / +0.047
     - +0.097 / +0.050
     - +0.054 / +0.050
   * - register skew after the tree, slow / fast
     - 0.299 / 0.113
     - 0.406 / 0.293
     - 0.317 / 0.114
     - 0.266 / 0.190
   * - global route, before / after repair
     - -0.599 / -0.256 (611 near)
     - -0.860 / -0.367 (TNS -3.23, 279 near)
     - -0.827 / -0.261 (640 near)
     - -0.654 / -0.367 (TNS -3.59, 461 near)
   * - routed (flow's extraction)
     - -0.131 / -0.131 / 8
     - **+0.091 / 0 / 6**
     - +0.108 / 0 / 1
     - **+0.105 / 0 / 6**
   * - hold after routing, slow / fast (TNS at fast)
     - +0.015 / -0.035 (-0.173)
     - -0.052 / -0.038 (-0.103)
     - +0.051 / -0.106 (-1.212)
     - -0.015 / -0.149 (-1.540)
   * - router: violations / antenna nets / diodes
     - 0 / 35 / 464
     - 0 / 54 / 418
     - 0 / 59 / 362
     - 0 / 56 / 374
   * - stage times: synthesis / placement / tree / routing
     - 167 / 1,699 / 586 / 4,634 s
     - 169 / 1,260 / 503 / 3,929 s
     - 169 / 1,666 / 590 / 4,989 s
     - 197 / 1,107 / 544 / 4,118 s

s23 and q07 ran beside the proofs and one CI run only, so their stage times are nearer release
1.0's (placement 998 s, the tree 539 s, routing 4,046 s for the base).

Where the third attempt stands
------------------------------

Routed, the revision meets the margin (q07 +0.105 ns) and the base misses it by 0.009 ns
(s23 +0.091 ns). Both have six endpoints within 0.2 ns and no negative setup slack. The
lanes' rounding-constant decode left the worst paths: s21's and q06's ``shift_2`` paths are
gone. The base's worst path is now the accumulator's own feedback in lane 0, ``acc_re[0]`` to
``acc_re[27]`` (+0.091 ns): two bits of one register that the tree clocks 0.29 ns apart (2.16 ns
at launch, 1.87 ns at capture), in a tree whose register skew after the tree grew from
0.299 ns in s21 to 0.406 ns in s23. The revision's worst paths are the accumulators too
(``sign_re_2`` and ``acc_im[9]`` to ``acc_*``, +0.11 and +0.12 ns), with 0.14 to 0.17 ns between
launch and capture. The pivot path into ``u_rsqrt`` was s23's worst after the tree
(``pivot_request`` to ``stage1_high``, -0.160 ns, one endpoint) and is not among the five
worst routed paths of the flow's report (``route/paths_slow.txt``), which are the accumulators'
feedback and the products (+0.14 to +0.19 ns). Hold after routing misses by up to 0.052 ns at slow (the loader's write data into
``u_mf1``'s data pins) and 0.149 ns at fast (``scan_en`` into the sequencer's matched-filter
write data in q07): the ECO repairs hold on the extraction.

The base's ECO (``flow/eco.tcl`` of 35d4e9e, no setup repair) finished its first round before
this record was written: 114 cells added (hold buffers, three clock-trim buffers, the
diodes), 2,698 nets rerouted, one antenna pass, then 0 antenna nets and 0 router violations;
on the extraction setup stands at +0.090 ns (routed +0.091 ns), hold at +0.129 ns slow and
+0.044 ns fast (routed -0.052 and -0.038 ns), with 3 slew and 8 capacitance misses left for
the second round. Round 1 took 172 s of repair, 967 s of reroute, 1,006 s for the antenna
pass and 280 s of extraction.

Its second round (2 cells, 459 nets) ended the ECO at +0.090 ns, hold +0.113 ns slow and
+0.047 ns fast, with the 3 slew and 8 capacitance misses still there for the touch-up.

The revision's first round went the other way: 143 cells added, 2,548 nets rerouted, 0
antenna nets and 0 router violations, but setup fell from +0.105 ns routed to -0.354 ns (TNS
-7.48 ns, 37 endpoints within 0.2 ns), with hold at -0.082 ns slow and -0.030 ns fast. The worst
paths run from ``u_mac_array.scale_pre_shift[0]`` to the vector buffer words, through a buf_1
(``fanout52327``, not in the routed database) that the round's ``repair_design`` put in to
drive 0.20 pF (1.02 ns, slew 1.28 ns). Its second round (17 cells, 306 nets) met hold (+0.120 ns
slow, +0.033 ns fast) and left setup at -0.353 ns with 10 capacitance misses. Release 1.0's
ECO repaired such losses in the same round with its setup repair. So the electrical repair of the rounds is not setup-neutral, and
commit 263bf3d sets ``eco_setup_repair`` back to 1 (useful skew and setup repair, as in
release 1.0) until it is.

So three attempts miss the margin in the base by 0.009 ns routed, with the cause in the clock
tree's spread across one register rather than in logic depth. The target stays in
``signoff/pending`` (timing_margin) with these figures. The ECO, the touch-up and the sign-off
of s23 and q07 were not reached before this record was written, so the sign-off half of the
target (setup of at least +0.10 ns at sign-off) has no figure of the present RTL.

Not done
--------

- The margin: the base misses +0.10 ns routed by 0.009 ns (s23), and no sign-off figure exists
  for the present RTL. The register skew of the tree (0.406 ns at slow in s23) is the next
  cause to take on; the clock budget's skew row is pending already (clock_skew).
- The ECO without setup repair has not run to its end on any layout: s21 and q06 were stopped
  in its first round, and s23 and q07 were stopped in the touch-up, after the ECO. The
  revision's lost 0.46 ns of setup to the electrical repair, so ``main`` keeps the ECO's setup
  repair (263bf3d), and the margin's condition of an ECO without setup repair is not met.
- Mutant 12 of the present draw (the array clock gate's reset term inverted) has neither a
  test nor a proof (``signoff/pending``, mutant_survivors). The 64QAM revision's draw on
  2f49944 (``make mutants VARIANT=qam64``: 90.0% of all, 80.0% of control, survivors 12, 19,
  29, 90, 91, 98 and 111) leaves it too.
- The gate-level LLR comparison needs final netlists and was not run. Release 1.1 was not
  built, and no tag was set.
