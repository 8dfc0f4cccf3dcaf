# Bayreuth-JD

Bayreuth-JD is the joint detector and soft demapper of a TD-SCDMA handset modem. For each
downlink timeslot it takes the matched-filter outputs of both data fields, the banded
correlation blocks of the system matrix and the noise estimate from channel estimation,
factors the noise-regularized matrix once by block LDLᴴ, solves both fields, computes the
diagonal of the inverse for the MMSE bias and SINR, and sends 5-bit max-log LLRs (QPSK and
16QAM in the `base` revision, 64QAM added in `qam64`) to the HARQ soft buffer. It is one flat block (`jd_top`) on IHP
SG13G2 with ten 512x32 SRAM macros, clocked at 122.88 MHz.

![Routed base revision (run s15)](runs/pictures/s15_routed.png)

The picture is the routed database of run s15 after its ECO and electrical touch-up (written by
`save_image` in `flow/final.tcl`); run s16 of release 1.0 wrote the same picture byte for byte,
from a final netlist equal to s15's byte for byte: factor banks in the north row, the matched-filter pair with
`u_inv` in the south-west, the LLR pair with `u_piv` in the south-east, and the macro-free
corridor between them with the `ce_` and `llr_` pins on the south edge. The 64QAM revision of
the same run is `runs/pictures/q03_routed.png`, its congestion map at placement
`runs/pictures/q03_congestion.png`; earlier pictures are in `runs/pictures/`.

The RTL was frozen at commit bc1b682. Later RTL changes need a reason from a report, a review
or a failing test. Since the freeze, commit eeaca08 rebuilt the vector buffer's selects as kept
groups of four, commits dcc2620, 95e7640, 3b2aa61 and 4e398b6 shortened the routed worst paths of
s08b, and commit 4347e90 packed the 28 register arrays of the sequencer and the MAC array, so
that every Verilog reader names their registers alike (the sign-off check against the RTL failed
on the names, `runs/rtl_names.rst`). Commit 564983f reads the column of a group position through a
function instead of a part-select after a variable index of a packed array, which Icarus Verilog
13 does not elaborate; the logic is the same, but synthesis gives a different netlist (158,939
cells with ABC's buffers, against 159,614 before), so the layout of s14 is of the RTL before it and those of s15, q03, s16 and q04 are of this one. None of them changes the schedule: the slot figure and every
output of the testbench are unchanged, cycle for cycle.

After release 1.0, a rebuild of it on a second machine of the same kind showed that its sign-off
verdict hung on 0.03 to 0.08 ns of router variation, with logic depth on a few cones as the
cause (`runs/s20_margin.rst`). Commits ea15840 and 8a120b9 restructure the sequencer's issue
decision, counter update, bank writes and stage-8 tree decode, and commit 8497915 registers the
MAC lanes' b operands as Booth digits. The schedule and every port are unchanged, cycle for
cycle. `make release-equiv` proves both revisions equivalent to release 1.0's at the ports, with
the lanes proved apart by `make lane-equiv`, and the locked bench passes unchanged. From the
routed paths of those layouts and the next (`runs/s21_margin.rst`): commit e5f9a60 gives each
lane its own register of the write-back shift, the imaginary scaling shifter its own copy of the
shift and each lane multiplier its own copy of the a operand; 4c3743e keeps in `u_rsqrt`'s stage
3 only the bits that its result reads; 2954d7b and 82a81f0 apply the pivot's clamp late, beside
`u_rsqrt`'s normalization; 2f49944 decodes the lanes' rounding constant a stage ahead. The same
proofs and the bench pass on each.

The 64QAM revision (`qam64`) is a patch on the base (`eco/`), which `make qam64-src` applies to a
copy of the tree. The base stays as it is and builds without it.

## Targets and measured results

Release 1.0 is commit d2e350c, tagged `v1.0`. Its figures come from runs s16 (base) and q04
(64QAM revision): one uninterrupted `make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record` on a
clean checkout of d2e350c with an empty `build/`, which built both layouts side by side, ran
both sign-off commands with the project's own checks, the gate-level LLR comparison and the views
(record `runs/s16_release.rst`, table `runs/README.rst`). **Both revisions are signed off:
SIGNOFF PASS for `jd-base` (29 checks) and SIGNOFF PASS for `jd-qam64` (30 checks)**, with both
rows in `runs/signoff.csv`. Every figure of s16 and q04 equals that of the earlier runs s15 and
q03 (`runs/s15_release.rst`), which ran the same RTL and flow in two parts. The own clock-budget
check fails for both (register skew, `signoff/pending`), so `make signoff` and `make release` end
with exit status 2; `signoff run --release` was not run, since items are pending.

The RTL, constraints, flow and checks in `main` are no longer those of release 1.0. The tables
below are release 1.0's. The layouts since then reached detailed routing and are not signed off:
s20 and q05 (commit 8a120b9, `runs/s20_margin.rst`), s21 and q06 (bbd3c62) and s23 and q07
(2f49944, `runs/s21_margin.rst`). Release 1.1 has not been built.

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16 | at most 82,944 cycles | 62,560 cycles (62,559 for later slots); sign-off `bench` 15 of 15 | s16 |
| clk_jd period, slow corner 1.08 V 125 C, max RC, 5% OCV | 8.138 ns, WNS >= 0 at sign-off | sign-off `slack` 39 of 39: +0.027 ns func slow, +3.197 ns shift slow; flow's extraction +0.027 ns after the ECO and the touch-up (routed -0.203 ns) | s16 |
| placed WNS within 5% of the period | >= -0.41 ns | -0.184 ns placed, -0.154 ns after the tree | s16 |
| hold, every corner | >= 0 | sign-off: +0.068 ns slow, +0.052 ns typical, +0.022 ns fast | s16 |
| slew, capacitance, fanout limits | none over | sign-off `electrical` 19 of 19; the touch-up took seven buf_1 drivers to buf_2 and two scan flip-flops to sg13g2_sdfrbpq_2 | s16 |
| utilization of the final netlist | 53% at the start | 48.57% of the free area for the netlist's cells on the final database | s16 |
| outline | 3:2, long edge south, die at most 3,926,110 um2 | die 2,426.76 x 1,617.84 um (3,926,109 um2), core 2,406.24 x 1,595.16 um, frozen | s16 |
| routing | no overflow, no DRC | 0 overflow; 0 router violations and 0 antenna nets; sign-off `antenna` and `routing` pass | s16 |
| DRC / LVS | clean | sign-off `drc` 3 of 3 (0 violations, 4,111 s) and `lvs` 11 of 11 (the kit's SRAMs as black boxes) | s16 |
| signals / grid layers | Metal1-Metal5 / Metal5 + TopMetal1, none on TopMetal2 | as required; sign-off `routing` and `grid` pass | s16 |
| scan | full scan, 8 chains, none mixing clocks | 8 chains (7 of 904 or 905 flops on clk_jd, 1 of 205 on clk_ring); `make scan-shift` passes on the final netlist | s16 |
| cells | planned 31,500 (locked size limit 63,000 x 1.5) | 76,226 without buffers at LANES = 4; sign-off `size` passes | s16 |
| static IR drop | within 3% per rail | 0.22% (2.62 mV) on the worse net at the 672 feed points a net where the chip's TopMetal2 straps land | s16 |
| power (workload) | none stated | 109.24 mW at typical | s16 |
| clock budget (specification) | insertion 2.2 ns, skew 0.25 ns, SRAM advance 0.35 to 0.65 ns at slow | insertion 2.079 ns, skew 0.367 ns (miss), advance 0.471 to 0.585 ns, 48 registers delayed on purpose (latest 2.331 ns); fast: skew 0.234 ns against 0.15 (miss) | s16 |
| SRAM-net antennas, strict deck | ratio at most 220 on Metal, no other marker | pass on the GDS: 0 markers | s16 |
| four-state runs | no unknown at the outputs after reset | RTL and final netlist pass (2,020 cycles, 0 unknown samples) | s16 |
| crossings, equivalence, structure | pass | sign-off passes `crossings`, `equiv`, `structure` | s16 |
| check against the RTL (`rtl`) | pass | sign-off `rtl` 7 of 7 on the final netlist (771 of 21,737 compare points on 20,000 random cycles, the rest by proof) | s16 |
| gate-level simulation | every bench run | sign-off `gatesim` 22 of 22 | s16 |
| pin order | interface specification | `make check-pins` passes (141 pins, 85 south, 56 west) | s16 |
| coverage | 90% of lines and branches | 99.87% lines, 99.55% branches | s16 |
| mutants | 85% of all, 70% in control | 96.7% of all, 75.0% of control; six survivors, five proved equivalent by `make mutant-proofs` (17 of 17 proofs), 90 undecided (`signoff/pending`) | s16 |

### 64QAM revision

Run q04 of release 1.0 (`runs/s16_release.rst`), the same `make release` as s16 on commit
d2e350c. Its sign-off command gave **SIGNOFF PASS for `jd-qam64`** (30 checks passed;
`runs/signoff.csv` holds its row).

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16, every code 64QAM | at most 82,944 cycles | 62,560 cycles; sign-off `bench` passes (16 of 16) | q04 |
| clk_jd period, slow corner | 8.138 ns, WNS >= 0 at sign-off | sign-off `slack` passes: +0.028 ns func slow, +3.492 ns shift slow; flow's extraction +0.024 ns after the touch-up (routed -0.227 ns) | q04 |
| hold, every corner | >= 0 | sign-off: +0.113 ns slow, +0.060 ns fast | q04 |
| slew, capacitance, fanout | none over | sign-off `electrical` 19 of 19 | q04 |
| DRC / LVS | clean | sign-off `drc` 3 of 3 (4,839 s), `lvs` 11 of 11 | q04 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 antenna nets | q04 |
| pins, macros and outline | as `base` | sign-off `frozen` passes against the base's grid database; `check_pins` and `check_macros_frozen` pass against the base's final database | q04 |
| cells | about 8% over `base` | 83,340 without buffers (base 76,226 of the same RTL and flow, +9.3%) | q04 |
| utilization | 53% at the start | 50.99% at the start, 51.28% on the final database | q04 |
| static IR drop | within 3% per rail | 0.22% (2.67 mV) on the worse net | q04 |
| power (workload) | none stated | 107.89 mW at typical | q04 |
| coverage, mutants | 90% lines and branches; 85% / 70% | 99.87% lines, 99.56% branches; 96.7% of all, 80.0% of control mutants; five survivors, four proved (`make mutant-proofs VARIANT=qam64`), 90 undecided | q04 |
| check against the RTL, gate-level simulation | pass | `rtl` 7 of 7, `gatesim` 24 of 24 | q04 |
| scan, four-state, SRAM antennas | own checks | scan shift through 8 chains, four-state RTL and netlist, strict SRAM antenna deck (2 gates at 200.8) pass | q04 |
| clock budget | insertion 2.2 ns, skew 0.25 ns, SRAM advance 0.35 to 0.65 ns | insertion 2.083 ns, skew 0.352 ns (miss), advances 0.562 to 0.670 ns (three macros over, `signoff/pending`) | q04 |
| LLRs with the 64QAM enable clear | bit-identical to `base` over the base's regression | RTL: 11 of 11 runs, 71,418 words equal, same cycles; sequential equivalence with the enable tied low proved (13,918 of 13,918 points); signed-off final netlists of s16 and q04 (release 1.0): 11 of 11 runs, 71,418 words equal, cycle for cycle | `runs/qam64_regression.rst` (8e385ae; d2e350c) |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst` with `doc/numerics.rst` and `doc/schedule.rst`), interface
  specification (`doc/interface.rst`), review table (`doc/design_review.rst`), integration
  notes (`doc/integration.rst`). The outline is frozen in the specification, which also gives
  the cell count by unit, the clock budget and the chip's TopMetal2 straps over the block.
- Bit-exact reference model (`model/`) with its own floating-point test and the case
  generator for `tests/cases/`.
- Full RTL in `rtl/`, LANES = 4. Three lanes would take about 83,050 cycles a slot, over the
  budget (schedule, slot budget).
- Top-level bench (`tb/jd_tb.sv`, eleven runs), passing on the RTL, with the slot time
  checked exactly. Coverage and mutants run in CI. Six of the seven surviving mutants are
  proved equivalent by `make mutant-proofs` (`runs/mutant_proofs.rst`).
- Constraints by mode (`flow/jd_func.sdc`, `flow/jd_shift.sdc`) and the flow from synthesis
  to GDS: floorplan, power grid, placement with setup repair, clock tree with the SRAM clocks
  ahead of the registers, cloned array gates and balanced branches, global routing with repair,
  detailed routing, the ECO on the extracted routed database (clock trim of late registers below
  balance buffers, repair of capacitance and hold, rerouting of the touched nets, antenna
  passes, extraction, up to two rounds), the electrical touch-up (`flow/size.tcl`) and GDS
  through KLayout with a check of the stream against the database. The ECO also repairs setup
  and delays the clocks of early capture registers (useful skew), as in release 1.0: commit
  bbd3c62 turned that off for the margin target, and commit 263bf3d turned it back on, since
  the rounds' electrical repair cost q07 0.46 ns of setup in its first round
  (`runs/s21_margin.rst`). Since bbd3c62 global routing no longer repairs hold on its estimate
  of the clock wires, which in s20 put the register mean 0.45 ns later than the extraction and
  drove three needless delay cells onto the `ce_valid` input path.
- Release 1.0 (commit d2e350c, tag `v1.0`), runs s16 and q04: one `make release` from an empty
  `build/` gave SIGNOFF PASS for `jd-base` (29 checks) and for `jd-qam64` (30 checks), each with
  DRC, LVS, IR, the check against the RTL and gate-level simulation; scan shift, utilization,
  the pin order, the four-state runs and the strict SRAM antenna deck pass for both, and the
  revision's pins and macros equal the base's. Layouts 3 h 28 min side by side, sign-off
  4,573 s and 4,730 s (`runs/s16_release.rst`). The flow repeats exactly at a pinned thread
  count: every figure equals that of s15 and q03.
- `make release` builds both revisions from an empty `build/` in one command, the two chains side
  by side. The sign-off runs go one after the other to stay within the machine's memory (peaks
  in `runs/s20_margin.rst`): the base's starts when its own layout ends, beside the revision's
  layout, and the revision's when both have ended; the gate-level comparison follows both
  layouts, and each revision's views its own sign-off. Each step's exit status is in
  `build/release/`, and the release fails unless every step passed. The ECO's diodes for the routed database go in ahead of its first repair: four
  detailed routes an ECO in s15 and q03 against six in s14, ECO 4,469 s against 5,906 s.
- Own checks (`make own-checks`): scan shift through every chain, a four-state Icarus run,
  utilization by the specification's definition, the pin order against the interface
  specification, the strict antenna deck on SRAM nets (`make sram-antennas`) and the clock
  budget (`make clock-budget`). Each was seen to fail once on a bad input.
  `make power-sources` fails when the power grid no longer gives the IR feed points that the
  sign-off configuration lists.
- The 64QAM revision as a patch (`eco/`): RTL and testbench (`make qam64-bench`, 12 runs
  with a K = 16 all-64QAM workload at 62,560 cycles), the LLR comparison against the base with
  the enable clear (`make regression-compare`, seen to fail on one changed bit) and its
  sequential equivalence proof (`make seq-equiv`), the revision's flow start on the base's grid
  database with pin and macro comparisons (`make check-pins`, `make check-macros`) and its
  sign-off configuration (`signoff/jd_qam64.toml`, with `build/qam64/signoff.json` naming the
  patched bench, cases and model). Review rows M1 to M11. The comparison also passes on the
  signed-off final netlists of s16 and q04, and the revision's bench sends a slot with a single 64QAM code
  at each position (case `qam64_single`).
- Register names kept through synthesis, so that the check against the RTL proves every
  register (`runs/rtl_names.rst`).
- Hand-off views: `make views` writes GDS, abstract LEF, netlist, SPEF and Liberty for the slow,
  typical and fast corners (one corner a session), written for both signed-off revisions of s16
  and q04 by `make release`. It now also writes an SDC for each mode and corner that stands
  alone (`flow/views_sdc.tcl`): port budgets as figures against that corner's mean clock
  arrival, the test pins held as the mode holds them, no sourced script and no flow variable.
  `make check-handoff-sdc` reads each file in a fresh OpenSTA session with only the delivered
  netlist, SPEF and Liberty, and compares the worst slack of the `ce_`, `llr_`, `ring_` and
  `scan_` port groups with the flow's own constraints; it passes for all twelve files of s16
  and q04 within 0.0005 ns and failed on a changed budget (`doc/integration.rst`).
- Equivalence with release 1.0: `make release-equiv` proves the RTL of both revisions
  equivalent to release 1.0's at the ports (commit 2f49944: 10,282 and 10,960 equivalences, the lanes cut out), and
  `make lane-equiv` proves the MAC lane against release 1.0's (all 2^32 operand pairs of the
  Booth product by simulation, then 160 + 908 equivalences, commit 2f49944). Both were seen to
  fail on wrong copies, a wrong clamp value and a wrong rounding constant. The LLR comparison of
  the revision with its enable clear against the base passes (11 of 11 runs, 71,418 words,
  commit 2f49944).
- Every flow stage counts the endpoints within 0.2 ns of setup (`setup_near_endpoints_slow` in
  its timing figures).
- The reset bounds of both modes end at clocked pins, so that the antenna diodes that the ECO
  puts on the reset tree are not excepted endpoints. The sign-off's `excepted_endpoints` gives
  2,474 on both the routed and the final database of s16, where it gave 2,478 and 2,500 before
  (and 2,498 on the rebuild, whose `record` check failed on it).
- `make check-utilization` holds the start utilization within 53% plus or minus 0.5 points. It
  fails on the present outline (pending below).
- `make mutant-proofs` follows the restructured sequencer: 17 of 17 proofs for each revision
  (`runs/mutant_proofs.rst`; both on commit 2f49944).

Open:
- Release 1.1 has not been built, and no layout of the present RTL is signed off. Its target is
  a routed WNS of at least +0.10 ns at the slow corner before the ECO and a sign-off setup slack
  of at least +0.10 ns in both revisions, so that the ECO repairs only hold and electrical
  limits and router variation cannot change the verdict (`signoff/pending`, timing_margin).
  First attempt, s20 and q05 (8a120b9, `runs/s20_margin.rst`): routed -0.547 and -0.860 ns.
  Second attempt, s21 and q06 (bbd3c62, `runs/s21_margin.rst`): routed -0.131 ns (one endpoint;
  8 within 0.2 ns) and +0.108 ns (one endpoint within 0.2 ns), the worst path of both a lane's
  rounding-constant decode into the accumulator. Third attempt, s23 and q07 (2f49944):
  routed +0.091 ns (base) and +0.105 ns (revision), no negative setup slack, six endpoints
  within 0.2 ns each. The revision meets the routed half of the target; the base misses it by
  0.009 ns on its accumulator's own feedback (`acc_re[0]` to `acc_re[27]` in lane 0), two bits of
  one register that the tree clocks 0.29 ns apart (register skew 0.406 ns after the tree). The
  first round of s23's ECO, without setup repair, kept setup at +0.090 ns and met hold (+0.129
  ns slow, +0.044 ns fast), but q07's lost 0.46 ns of setup to the round's electrical repair
  (-0.354 ns), so the ECO keeps its setup repair (commit 263bf3d) and the margin's condition of
  an ECO without it is not met either. The rest of the ECO, the touch-up, sign-off and the
  gate-level comparison did not run on these layouts, so the sign-off half has no figure of
  the present RTL. A lane whose
  operand registers drive at most eight loads placed the base at +0.011 ns but adds 0.080 mm2
  of cells, so it was not taken; ABC's mapping against one required time for the whole
  netlist, which leaves shallow cones area-recovered, was measured and left as it is (mapping
  without area recovery: +80% area).
- Detailed routing differed between two machines of the same kind from equal inputs and an
  equal thread count. The rebuild of release 1.0 repeated synthesis, placement, the clock tree
  and global routing to the digit, then routed the base with 54 antenna nets (s16: 50) at
  -0.171 ns (s16: -0.203 ns) and the revision with 31 (q04: 33) at -0.166 ns (q04: -0.227 ns),
  and ended after the ECO at +0.011 ns (s16: +0.027 ns) and -0.057 ns (q04: +0.022 ns). A
  cause of such divergence was found in the project's own clock-tree script, on this machine: it
  created the SRAMs' clock buffers in the order of their object handles sorted as text, which
  are memory addresses, so the order of those ten instances in the database could change from
  run to run, and every later step that walks the database in its stored order could then
  choose differently. The layouts of s23 and of the release run of 982b16b (equal netlist,
  placement and thread count) had tree databases that differed only in that order, with equal
  figures after the tree, then differed in hold after the global-route repair (+0.058 and
  +0.055 ns at slow) and routed at +0.091 and -0.017 ns with 54 and 58 antenna nets. Since
  commit e28e82a the script takes the SRAMs in the order of their names, and two tree runs from
  the release run's placement wrote equal databases, byte for byte. The rebuild's own tree
  database was not at hand, so that this was its cause too is likely but not shown. s15 and
  s16 repeated to the digit, so there the addresses sorted alike. Release 1.1 (982b16b) was
  built before this fix.
- The start utilization misses 53% plus or minus 0.5 points (`signoff/pending`,
  utilization_start): 50.99% for the 64QAM revision's netlist of q04 and 48.57% for the base's
  final netlist of s16. The outline stays as frozen in this release.
- `make signoff` and `make release` end with exit status 2 for both revisions, from the
  clock-budget and utilization checks of this list; `signoff run --release` was not run, since items are pending.
- The clock tree misses the skew budget after four attempts (`signoff/pending`, clock_skew):
  0.367 ns at slow in s16 and 0.352 ns in q04 (0.25 allowed), 0.234 ns at fast (0.15); in q04
  the later register mean also leaves three SRAM clocks up to 0.670 ns ahead (0.65 allowed).
  Timing sign-off uses the propagated clocks and passes at every corner. The latest registers of
  s16 sit in the matched-filter pin channel, fed round `u_mf1`. The fourth attempt (runs s17
  to s19, `runs/s17_clock.rst`: pin-channel clock regions, a second leaf pass, a balance on the
  routed extraction) removed that detour but ended at 0.289 and 0.301 ns with negative setup
  slack (0.268 ns routed with the channel regions alone), and was taken out again: the flow in
  `main` is that of release 1.0.
- The ECO still needs two rounds and two antenna passes in its first round, and the touch-up
  one more detailed route. Stage time to GDS: 11,285 s for the base and 12,283 s for the
  revision in s16 and q04, side by side at seven threads each.
- The patched model still misses the numerics limits on three random high-SNR slots (review
  row M8).
- Mutant 90 (`input_diagonal`) differs only in words marked not valid; its proof is
  undecided. Mutant 12 is new in the draw of the present RTL (CI of 2f49944: survivors 12, 28,
  90, 91, 98 and 111): it inverts the reset term of the array's clock-gate enable, so that the
  array's clock stops during reset and runs in every cycle after it, and it has neither a test
  nor a proof yet (`signoff/pending`, mutant_survivors). The 64QAM revision's draw on 2f49944
  (`make mutants VARIANT=qam64`: 90.0% of all, 80.0% of control) leaves 12 too.
- The bench did not tell apart a faulty saturation flag of the scaling write-back at one
  quotient (run s04 record); a comparison against the former expressions found it.
- Items that fail and are known stand in `signoff/pending` with their reason.

## Use

Tools the project needs: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, then side by side `signoff run signoff/jd.toml --only
lock,design,bench,coverage,mutants` and the flow through placement (synthesis, floorplan,
power grid, placement without the timing reweights and setup repair; each stage stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, `scripts/check_floorplan.tcl` and
`make power-sources`. A clean checkout took 11 min 9 s (commit 263bf3d, with an empty home folder, beside two ECO runs of seven threads each); 9 min 42 s for 85cee70 on an otherwise idle machine.

Other targets: `make synth floorplan pdn place trial-route cts route eco size final`, `make views`,
`make own-checks`, `make power-sources`, `make mutant-proofs`, `make unit-cells`,
`make signoff` (the flow to GDS, the whole sign-off command and the own checks beside it;
hours; `SIGNOFF_ARGS=--record` adds the run's row to `runs/signoff.csv`),
`make bench`, `make cases`, and `make release` (both revisions from an empty `build/`: the base's grid
database, then both chains to GDS side by side, then the base's sign-off run and after it the
revision's, each with its own checks, with the gate-level LLR comparison beside both, then the
views of both with the check of their constraints; `RELEASE_THREADS` threads a chain,
`SIGNOFF_ARGS=--record` records both rows). The sign-off runs go one after the other because each
peaks at about 22 GiB resident (`runs/s20_margin.rst`); `scripts/peak_memory.py` measures a
command's process tree. For the 64QAM revision: `make qam64-src`, `make qam64-bench`,
`make regression-compare`, `make seq-equiv`, and the flow targets with `VARIANT=qam64`
(`make signoff VARIANT=qam64`). Against release 1.0: `make release-equiv` and `make lane-equiv`.
Hand-off: `make views` and `make check-handoff-sdc`. The flow targets with `VARIANT=qam64` build the base's grid database first. Results go to `build/`, which should be a link to a folder outside
the checkout.
