# Bayreuth-JD

Bayreuth-JD is the joint detector and soft demapper of a TD-SCDMA handset modem. For each
downlink timeslot it takes the matched-filter outputs of both data fields, the banded
correlation blocks of the system matrix and the noise estimate from channel estimation,
factors the noise-regularized matrix once by block LDLᴴ, solves both fields, computes the
diagonal of the inverse for the MMSE bias and SINR, and sends 5-bit max-log LLRs (QPSK and
16QAM in the `base` revision, 64QAM added in `qam64`) to the HARQ soft buffer. It is one flat block (`jd_top`) on IHP
SG13G2 with ten 512x32 SRAM macros, clocked at 122.88 MHz.

![Routed base revision (run s29)](runs/pictures/s29_routed.png)

The picture is the final database of run s29, the base's present layout after its ECO,
electrical touch-up and patch stage (written by `save_image` in `flow/final.tcl`):
factor banks in the north row, the matched-filter pair with `u_inv` in the south-west, the LLR
pair with `u_piv` in the south-east, and the macro-free corridor between them with the `ce_` and
`llr_` pins on the south edge. The 64QAM revision's (run q14) is `runs/pictures/q14_routed.png`; earlier
pictures are in `runs/pictures/`.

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

Commit 5ec0761 mends the numerics after slots at E = 8 to 10 missed the specification's
accuracy limits on random channels (design review, row A1): from E = 9 on, the inverse, the pivot
reciprocals and G keep two, one and three more fraction bits, and G two more below (the slot
exponents F, P and J of the numerics section). Only write-back shifts, the pivots' reciprocal
square-root scale and the bias stage's exponent change, so the schedule and every port are
unchanged, cycle for cycle, while the LLRs change: the committed cases were written anew by the
model, and the locked bench checks the RTL against them. `make release-equiv`, which proves the
RTL equal to release 1.0's, therefore runs at commit a03cb99 (release 1.1) and not on the
present RTL.

In both revisions Dinv of each factor row takes its own exponent F_i from the row's smallest
pivot, S, T and s keep the slot's F, and G keeps three more fraction bits from E = 9 on (numerics
section, formats and slot exponents). The revision's patches leave `jd_sequencer` and `jd_top`
alone. The schedule and every port are as in release 1.1, cycle for cycle (both benches at
62,560 cycles).

**Status.** Both revisions of the present RTL (38cd45c and later) are laid out to GDS in the
same outline: runs s29 (base) and q14 (64QAM revision), from a clean checkout of 6003f5d with an
empty build folder, then the patch stage of d27ff6c in that folder (`runs/s29_rebuild.rst`). The
sign-off command gives `SIGNOFF PASS jd-base` (29 checks) and `SIGNOFF PASS jd-qam64` (30
checks). The own checks still fail on the clock budget (register skew of clk_jd in both, and in
the revision also its insertion and SRAM advance), the start utilization of the base (50.77%)
and the four-state run of the RTL, so `make signoff` ends with exit status 2 for each revision,
and by the specification's rule **neither revision is signed off**. These items and the timing
margin stay in `signoff/pending`. The gate-level comparison of the two final netlists with the
64QAM enable clear passes over the base's full regression (11 of 11 runs, 71,418 words), and the
hand-off views of both are written and their constraints checked (6 files each, within
0.0005 ns of the flow's own). The figures below come from those runs, on commit d27ff6c.
Runs s30 and q15 built both layouts again on 31ff67a, whose RTL and flow are those of d27ff6c,
and every stage figure and both routed pictures equal those of s29 and q14
(`runs/s30_rebuild.rst`). Their sign-off runs on 373daa3, whose bench holds the case slots that
miss the accuracy limits, gave `SIGNOFF PASS jd-base` (29 checks, the figures of s29) with the
same own checks failing; the revision's run was ended before `drc`, `mutants` and
`rtl` had given a verdict, after 26 checks had passed.

The 64QAM revision (`qam64`) is a patch on the base (`eco/`), which `make qam64-src` applies to a
copy of the tree. The base stays as it is and builds without it.

## Targets and measured results

### Base revision (run s29)

`make signoff THREADS=7 SIGNOFF_ARGS=--record` on d27ff6c, in the build folder of the layout
run, after the patch stage and GDS ran again (`runs/s29_rebuild.rst`). The sign-off command gave
`SIGNOFF PASS jd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` in
2,826 s.

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16 | at most 82,944 cycles | 62,560 cycles; sign-off `bench` 15 of 15 | s29 |
| clk_jd period, slow corner 1.08 V 125 C, max RC, 5% OCV | 8.138 ns, WNS >= 0 at sign-off | sign-off `slack` 39 of 39: +0.119 ns func slow (`u_mac_array.lane[0].u_lane.result[14]` to `u_rsqrt.stage1_seed[2]`), +3.227 ns shift slow | s29 |
| timing margin (specification) | routed WNS >= +0.10 ns before the ECO, sign-off setup >= +0.10 ns, ECO without setup repair | routed -0.002 ns (1 endpoint within 0.2 ns), after the ECO +0.119 ns with its setup repair, sign-off +0.119 ns (miss, `signoff/pending`, timing_margin) | s29 |
| placed WNS within 5% of the period | >= -0.41 ns | +0.049 ns placed, +0.091 ns after the tree | s29 |
| hold, every corner | >= 0 | sign-off: +0.088 ns slow, +0.074 ns typical (`u_loader.write_data_high[3]` to `u_mf1` A_DIN[3]), +0.052 ns fast (a scan path of `u_sequencer.record_lanes`) | s29 |
| slew, capacitance, fanout limits | none over | sign-off `electrical` 19 of 19 (worst capacitance 60.66 of 64 fF at `u_llr0` B_DOUT[8]); the touch-up took 4 drivers one size up and gave one clock net a stronger driver | s29 |
| utilization of the final netlist | 53% at the start | 50.77% of the free area for the netlist's cells (miss, `signoff/pending`) | s29 |
| outline | 3:2, long edge south, die at most 3,926,110 um2 | die 2,426.76 x 1,617.84 um (3,926,109 um2), core 2,406.24 x 1,595.16 um, frozen | s29 |
| routing | no overflow, no DRC | 0 overflow; 0 router violations and 0 antenna nets after the ECO and the touch-up; sign-off `antenna` and `routing` pass | s29 |
| DRC / LVS | clean | sign-off `drc` 3 of 3 (0 violations, 862 KLayout rules, 2,812 s) and `lvs` 11 of 11 (the kit's SRAMs as black boxes); the first run found two markers, fixed by the patch stage | s29 |
| signals / grid layers | Metal1-Metal5 / Metal5 + TopMetal1, none on TopMetal2 | as required; sign-off `routing` and `grid` pass | s29 |
| scan | full scan, 8 chains, none mixing clocks | 8 chains (7 of 983 or 984 flops on clk_jd, 1 of 205 on clk_ring); `make scan-shift` passes on the final database | s29 |
| cells | planned 31,500 (locked size limit 63,000 x 1.5) | 80,759 without buffers and ties at LANES = 4 (sign-off `size`, at most 94,500) | s29 |
| static IR drop | within 3% per rail | 0.13% (1.55 mV) on VDD and 0.18% (2.16 mV) on VSS at the 672 feed points where the chip's TopMetal2 straps land | s29 |
| power (workload) | none stated | 115.15 mW at typical (clock 41.87 mW, macros 12.43 mW) | s29 |
| clock budget (specification) | insertion 2.2 ns, skew 0.25 ns, SRAM advance 0.35 to 0.65 ns at slow | clk_jd: insertion 2.061 ns, skew 0.363 ns (miss), advance 0.519 to 0.647 ns; fast: skew 0.282 ns against 0.15 (miss); clk_ring skew 0.217 ns slow, 0.113 ns fast | s29 |
| SRAM-net antennas, strict deck | ratio at most 220 on Metal, no other marker | pass on the GDS: 0 markers | s29 |
| four-state runs | no unknown at the outputs after reset | final netlist passes (2,020 cycles, 0 unknown samples); the RTL run does not elaborate in Icarus Verilog 13 (`signoff/pending`, four_state_rtl) | s29 |
| crossings, equivalence, structure | pass | sign-off passes `crossings`, `equiv`, `structure` | s29 |
| check against the RTL (`rtl`) | pass | sign-off `rtl` 7 of 7 on the final netlist | s29 |
| gate-level simulation | every bench run | sign-off `gatesim` 22 of 22 | s29 |
| pin order | interface specification | `make check-pins` passes (141 pins, 85 south, 56 west) | s29 |
| coverage | 90% of lines and branches | 99.79% lines, 99.68% branches | s29 |
| mutants | 85% of all, 70% in control | 93.3% of all, 80.0% of control; survivors 12, 29, 90, 91, 98 and 110 (`signoff/pending`) | s29 |
| accuracy (numerics section) | error of x <= -20 dB, mean / worst LLR error <= 0.45 / 2.5, sign agreement >= 0.999 | ten cases and 96 random channels at E >= 8: none missed; committed slots against the reuse variant: `edge` slots 5 and 6 (QPSK and 16QAM at E = 10, worst LLR errors 3.44 and 3.59) miss and are listed misses (`python3 model/test_model.py`: 577 passed, 0 failed, 2 listed misses); format draws (`make format-draws`, 2,000 slots a modulation at 18 to 28 dB, generator seeds 7001 to 7010): QPSK 5 and 16QAM 17 slots miss against the reuse variant (the formats, all at E = 10), 6 and 17 miss against the exact solution where neither alone misses, 35 and 121 through the reuse of row 3 (miss, review row M13) | model, 373daa3 |

### 64QAM revision (run q14)

`make signoff VARIANT=qam64 BASE_READY=1 THREADS=7 SIGNOFF_ARGS=--record` on d27ff6c, on the
base's grid database of s29 with the outline, pins and macros frozen. The sign-off command gave
`SIGNOFF PASS jd-qam64: 30 passed; not applicable: rebuilt, levels, faults, record` in 3,095 s.

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16, every code 64QAM | at most 82,944 cycles | 62,560 cycles; sign-off `bench` 16 of 16 | q14 |
| clk_jd period, slow corner | 8.138 ns, WNS >= 0 at sign-off | sign-off `slack` 39 of 39: +0.001 ns func slow (`u_bias_sinr.rsqrt_value[4]` to `u_rsqrt.stage1_high[1]`), +3.106 ns shift slow | q14 |
| timing margin (specification) | routed WNS >= +0.10 ns before the ECO, sign-off setup >= +0.10 ns | routed -0.031 ns (22 endpoints within 0.2 ns), after the ECO +0.001 ns with its setup repair, sign-off +0.001 ns (miss, `signoff/pending`, timing_margin) | q14 |
| hold, every corner | >= 0 | sign-off: +0.019 ns slow, +0.041 ns typical, +0.038 ns fast (all at `u_mf1` data input 21) | q14 |
| slew, capacitance, fanout | none over | sign-off `electrical` 19 of 19 (worst capacitance 63.1 of 64 fF at `u_mf1` B_DOUT[7]); the touch-up took 3 drivers one size up and buffered `u_inv`'s A_DOUT[20] | q14 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 antenna nets after the ECO and the touch-up; sign-off `antenna` and `routing` pass | q14 |
| DRC / LVS | clean | sign-off `drc` 3 of 3 (0 violations, 3,066 s) and `lvs` 11 of 11 | q14 |
| static IR drop | within 3% per rail | 0.12% (1.49 mV) on VDD and 0.19% (2.33 mV) on VSS at the feed points of the chip's TopMetal2 straps | q14 |
| power (workload) | none stated | 115.00 mW at typical (clock 41.78 mW, macros 12.42 mW) | q14 |
| pins, macros and outline | as `base` | sign-off `frozen` 3 of 3; `check_pins` and `check_macros_frozen` (10 macros) pass against the base's final database | q14 |
| cells | about 8% over `base` | 85,381 without buffers and ties (base 80,759, +5.7%; sign-off `size`, at most 94,500) | q14 |
| SRAM-net antennas, strict deck | ratio at most 220 on Metal, no other marker | pass on the GDS: 0 markers | q14 |
| check against the RTL, gate-level simulation | pass | sign-off `rtl` 7 of 7 and `gatesim` 24 of 24 on the final netlist | q14 |
| coverage, mutants | 90% of lines and branches; 85% of all, 70% in control | 99.88% lines, 99.79% branches; 93.3% of all, 80.0% of control (survivors 12, 29, 90, 91, 98, 110) | q14 |
| utilization | 53% at the start | 52.81% at the start, 53.04% on the final database (pass) | q14 |
| scan, four-state | own checks | scan shift through 8 chains (7 of 1,003 or 1,004 flip-flops on clk_jd, 1 of 208 on clk_ring) and the four-state netlist run pass (2,020 cycles, 0 unknown samples); the four-state RTL run does not elaborate (`signoff/pending`) | q14 |
| clock budget | insertion 2.2 ns, skew 0.25 ns, SRAM advance 0.35 to 0.65 ns | clk_jd insertion 2.270 ns (the matched-filter write and data registers of `u_sequencer` on two leaves of `clk_jd_region_0`), skew 0.510 ns at slow and 0.344 ns at fast, `u_fb1` and `u_piv` 0.662 and 0.678 ns ahead of the register mean (miss); clk_ring insertion 0.807 ns, skew 0.128 and 0.110 ns (`signoff/pending`, clock_skew) | q14 |
| LLRs with the 64QAM enable clear | bit-identical to `base` over the base's regression | final netlists of s29 and q14: `make release-compare` 11 of 11 runs, 71,418 words equal (3,657 s); RTL of 38a8ce1: `make regression-compare` 11 of 11 runs and `make seq-equiv` PASS in 260 s, 10,690 of 10,690 equivalences with only the MAC lane cut (`runs/n01_row_formats.rst`) | q14 |
| accuracy, 64QAM slots | the numerics section's limits | `make qam64-format-draws`, the same draws with every code 64QAM and the enable set: no slot saturates; 13 miss against the reuse variant (all at E = 10), 9 against the exact solution where neither alone misses, 124 through the reuse of row 3 (miss, review row M13); 5,933 of 6,000 checks pass. `make qam64-model-test`: 1,290 passed, 2 failed (random slots 301 and 305, worst LLR errors 3.47 and 3.16), 5 listed misses (`edge` slots 5 and 6, `qam64` slots 6, 7 and 8: 64QAM, QPSK and 16QAM with the enable set, worst LLR errors 3.32, 3.28 and 3.16) | model, 373daa3 |

Earlier layouts: the base's RTL of 5ec0761 (formats F, P and J) in runs s26 and q10
(`runs/s26_release.rst`, SIGNOFF PASS for both), and the revision's RTL of 833d415 (the formats
of 64QAM slots at E = 10, which saturate random 16-code 64QAM slots at 26 to 28 dB, slot 5 of
case `qam64` among them) in run q11 (`runs/q11_formats.rst`, SIGNOFF PASS). Runs s28 and q13
(`runs/s27_channel.rst`) laid out the present RTL to GDS before s29 and q14, with the same
figures, and reached no sign-off verdict.

### Release 1.1

Release 1.1 is commit a03cb99, tagged `v1.1`, with the RTL of 2f49944 and the formats before
5ec0761: `git checkout v1.1` and `make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record` from an
empty `build/` build it. Its runs s25 and q09 (`runs/s25_release.rst`) gave SIGNOFF PASS for
`jd-base` (29 checks: setup +0.143 ns, hold +0.112 / +0.085 / +0.051 ns, DRC 0, 115.69 mW) and
for `jd-qam64` (30 checks: setup +0.024 ns, 115.86 mW), the revision's from a rerun of its
touch-up and later steps on a03cb99 from a copy of the build folder, with the own checks failing
on the clock budget, the start utilization and the four-state run of the RTL. Between release
1.1 and the present:

- RTL: the formats F, P and J (5ec0761), then the row formats of Dinv and G of J = H - 6 from
  E = 9 (38cd45c, 8a7a561), in both revisions; the revision's patch does not touch the
  sequencer. The LLRs change, the schedule and the ports do not.
- Model and cases: the model follows, its test draws random channels for each case at E >= 8,
  and the committed cases' LLR words were written anew; the revision's model test adds the
  format draws of 400 random 64QAM slots, and case `qam64` two slots at E = 10.
- Flow: the touch-up takes up to two more passes for drivers that its reroute puts over their
  limits (1020f87).
- Checks: `make seq-equiv` cuts the MAC lane, which both revisions share, and checks that it is
  the same file (e509e80; the sequencer was cut too until 206dae0); `make qam64-model-test` and
  `make qam64-format-draws` run the revision's model test and its format draws in the copy.

### Release 1.0

Release 1.0 is commit d2e350c, tagged `v1.0`: `git checkout v1.0` and `make release
RELEASE_THREADS=7 SIGNOFF_ARGS=--record` from an empty `build/` build it (runs s16 and q04,
`runs/s16_release.rst`, SIGNOFF PASS for both, setup +0.027 ns and +0.028 ns, 109.24 mW and
107.89 mW). A rebuild of it on a second machine of the same kind lost the 64QAM revision's
verdict to router variation and to memory (`runs/s20_margin.rst`). Between the two releases:

- RTL: the sequencer's issue decision, counter update, bank writes and stage-8 tree decode
  (ea15840, 8a120b9), the lanes' b operands as Booth digits (8497915), per-lane copies of the
  write-back shift, scaling shift and a operands (e5f9a60), `u_rsqrt`'s stage 3 cut to the bits
  it reads (4c3743e), the pivot's clamp applied late (2954d7b, 82a81f0) and the lanes' rounding
  constant decoded a stage ahead (2f49944). The schedule and every port are unchanged, cycle for
  cycle (`make release-equiv`, `make lane-equiv`, the locked bench).
- Flow: no hold repair on the global-route estimate (bbd3c62), the SRAM clock buffers in the
  order of their names (e28e82a), and the electrical touch-up now also resizes drivers of load
  pins over their limit, buffers register clock pins over 140 ps at typical and repairs hold on
  its own extraction (231f774, a03cb99). Every stage counts the endpoints within 0.2 ns.
- Constraints and views: reset bounds end at clocked pins, so the count of excepted endpoints
  is a property of the netlist; `make views` writes an SDC for each mode and corner that stands
  alone, checked by `make check-handoff-sdc`; timing models are written without the assumed
  port driver (c5db1f3).
- Checks and release: the utilization check is two-sided, and `make release` runs the two
  sign-off runs one after the other to stay within the machine's memory.

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst` with `doc/numerics.rst` and `doc/schedule.rst`), interface
  specification (`doc/interface.rst`), review table (`doc/design_review.rst`), integration
  notes (`doc/integration.rst`). The outline is frozen in the specification, which also gives
  the cell count by unit, the clock budget and the chip's TopMetal2 straps over the block.
- Bit-exact reference model (`model/`) with its own floating-point test and the case
  generator for `tests/cases/`. The test also draws 24 random channels for each case of the
  accuracy section at E >= 8 and judges them by the section's limits (96 slots, none missed,
  worst error of x -27.9 dB; with `--fault bound-formats`, the formats before 5ec0761, 39
  checks fail).
- Full RTL in `rtl/`, LANES = 4. Three lanes would take 83,051 cycles a slot, over the
  budget (schedule, slot budget).
- Top-level bench (`tb/jd_tb.sv`, eleven runs), passing on the RTL, with the slot time
  checked exactly. Coverage and mutants run in CI. Five of the seven surviving mutants of the
  present RTL (19, 29, 91, 98, 111) are proved equivalent by `make mutant-proofs`
  (`runs/mutant_proofs.rst`); 90 is proved only for its valid words, 12 not at all.
- Constraints by mode (`flow/jd_func.sdc`, `flow/jd_shift.sdc`) and the flow from synthesis
  to GDS: floorplan, power grid, placement with setup repair, clock tree with the SRAM clocks
  ahead of the registers, cloned array gates and balanced branches, global routing with repair,
  detailed routing, the ECO on the extracted routed database (clock trim of late registers below
  balance buffers, repair of capacitance and hold, rerouting of the touched nets, antenna
  passes, extraction, up to two rounds), the electrical touch-up (`flow/size.tcl`), a patch
  stage for the last DRC findings (`flow/patch.tcl`) and GDS through KLayout with a check of the stream against the database. The ECO also repairs setup
  and delays the clocks of early capture registers (useful skew), as in release 1.0: commit
  bbd3c62 turned that off for the margin target, and commit 263bf3d turned it back on, since
  the rounds' electrical repair cost q07 0.46 ns of setup in its first round
  (`runs/s21_margin.rst`). Since bbd3c62 global routing no longer repairs hold on its estimate
  of the clock wires, which in s20 put the register mean 0.45 ns later than the extraction and
  drove three needless delay cells onto the `ce_valid` input path.
- The present RTL and flow (d27ff6c), runs s29 and q14: both revisions laid out from a clean
  checkout in the same outline, the revision on the base's grid database with the outline, pins
  and macros frozen. The sign-off command passes for `jd-base` (29 checks: setup +0.119 ns, hold
  +0.052 ns at fast, DRC 0, LVS, IR 0.18%, 115.15 mW) and for `jd-qam64` (30 checks: setup +0.001 ns, hold +0.019 ns at slow, DRC 0, LVS, IR 0.19%,
  115.00 mW). The
  gate-level LLR comparison of the two final netlists with the enable clear passes (11 of 11
  runs, 71,418 words, 3,657 s), and the views of both were written and their constraints checked (`make views`, `make check-handoff-sdc`) (`runs/s29_rebuild.rst`).
  The patch stage mends the two DRC markers of the base's first sign-off run.
- The base's RTL (5ec0761) and flow (1020f87), run s26: laid out to GDS beside q10, SIGNOFF
  PASS for `jd-base` (29 checks: setup +0.063 ns, hold +0.023 ns at fast, DRC 0, LVS, IR 0.20%,
  118.02 mW) with its own checks; the views were written and their constraints checked
  (`runs/s26_release.rst`). The numerics mend is checked by the model test (random channels),
  the locked bench against the regenerated cases, `make regression-compare` and `make
  seq-equiv`.
- The revision's RTL of 833d415 (formats of 64QAM slots at E = 10), run q11: laid out to GDS
  on s26's grid database (11,206 s at twelve threads), SIGNOFF PASS for `jd-qam64` (30 checks: setup +0.053 ns, hold +0.027 ns at fast, DRC 0, LVS, 116.84 mW) with its own checks, and its views written and their constraints checked (`runs/q11_formats.rst`).
  The revision's RTL of 5ec0761, run q10, gave SIGNOFF PASS for `jd-qam64` (30 checks: setup
  +0.064 ns, hold +0.040 ns at fast, DRC 0, LVS, IR 0.20%, 117.63 mW), the gate-level LLR
  comparison of the s26 and q10 final netlists passed (11 of 11 runs, 71,418 words), and its
  views were written and checked (`runs/s26_release.rst`).
- Release 1.1 (commit a03cb99, tag `v1.1`), runs s25 and q09: SIGNOFF PASS for `jd-base`
  (29 checks, setup +0.143 ns) and for `jd-qam64` (30 checks, setup +0.024 ns), each with
  DRC, LVS, IR, the check against the RTL and gate-level simulation; the gate-level LLR
  comparison of the two signed-off netlists passes (11 of 11 runs, 71,418 words), and the views of both were
  written and their constraints checked (`runs/s25_release.rst`). The revision's touch-up and
  what follows it ran again on a03cb99 from a copy of the release run's build folder.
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
  sequential equivalence proof (`make seq-equiv`, with the MAC lane, the same file in both
  revisions, cut and the sequencer in the proof: PASS in 263 s, 10,579 of 10,579 equivalences on
  833d415; a sequencer that takes the 64QAM formats without the enable fails it), the formats
  of 64QAM slots at E = 10 (833d415) with the model test's format draws (`make
  qam64-model-test`; replaced in 38cd45c and 8a7a561 by the row formats of both revisions), the revision's flow start on the base's grid
  database with pin and macro comparisons (`make check-pins`, `make check-macros`) and its
  sign-off configuration (`signoff/jd_qam64.toml`, with `build/qam64/signoff.json` naming the
  patched bench, cases and model). Review rows M1 to M12. The comparison also passes on the
  signed-off final netlists of s16 and q04, and the revision's bench sends a slot with a single 64QAM code
  at each position (case `qam64_single`).
- Register names kept through synthesis, so that the check against the RTL proves every
  register (`runs/rtl_names.rst`).
- Hand-off views: `make views` writes GDS, abstract LEF, netlist, SPEF and Liberty for the slow,
  typical and fast corners (one corner a session), written for both revisions of s16 and q04 by
  `make release`, of s26 and q10 by `make views`, and of q11 by `make views` beside its sign-off
  run. It now also writes an SDC for each mode and corner that stands
  alone (`flow/views_sdc.tcl`): port budgets as figures against that corner's mean clock
  arrival, the test pins held as the mode holds them, no sourced script and no flow variable.
  `make check-handoff-sdc` reads each file in a fresh OpenSTA session with only the delivered
  netlist, SPEF and Liberty, and compares the worst slack of the `ce_`, `llr_`, `ring_` and
  `scan_` port groups with the flow's own constraints; it passes for all twelve files of s16
  and q04, of s26 and q10, and of q11 (1,087 s with the views), within 0.0005 ns and failed on a
  changed budget (`doc/integration.rst`).
- Equivalence with release 1.0, up to release 1.1 (it runs at commit a03cb99; the numerics of
  5ec0761 change the LLRs by design): `make release-equiv` proves the RTL of both revisions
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
  (`runs/mutant_proofs.rst`; both on commit 2f49944), and 17 of 17 for the base on the RTL of
  5ec0761.

Open:
- Neither revision of the present RTL is signed off by the specification's rule, although the
  sign-off command passes for both (runs s29 and q14): the own checks fail on the clock budget in
  both, on the start utilization in the base (50.77% for its final netlist) and on the four-state
  run of the RTL in both, so `make signoff` ends with exit status 2 for each. The verdicts come
  from `make signoff` for each revision in the build folder of one layout run, after the patch
  stage had been added and had run there. `make release` did not run in one piece, and
  `signoff run --release` was not run, since items are pending.
- Random slots of the 64QAM note's kind still miss the accuracy limits through the formats at E = 10 (review
  row M13): of 2,000 slots a modulation, 5 QPSK, 17 16QAM and 13 64QAM miss against the reuse variant, and 6,
  17 and 9 against the exact solution where neither the formats nor the reuse alone misses. About 6% of the
  slots miss through the reuse of row 3 (35, 121 and 124). These stay in `make format-draws` and
  `make qam64-format-draws` as listed failures (figures of both on 373daa3, the same as on
  8a7a561). The model test judges every committed slot against the reuse variant in the same
  way, and five miss: `edge` slots 5 and 6 in both revisions and `qam64` slots 6, 7 and 8 in the
  revision. They are listed misses of the test, which fails once any of them meets the limits.
  The cause is that r, X and its inner sums keep the slot's P (numerics section, accuracy). A
  format of each factor row's own (`runs/n02_reciprocal_formats.rst`, off by default) leaves 4
  misses on the 16-code draws in 16-bit words, against 35, but the exponent is known only after the
  row's last pivot, so it needs a second factorization pass of about 4,200 cycles a slot, outside
  the fixed schedule. Each reciprocal in its own pivot's exponent in one pass
  (`runs/n03_column_formats.rst`) keeps the schedule but leaves 17 of the 35. No mend within the
  slot times was found, so the RTL and both layouts stay as they are.
- The timing margin of the specification is missed by both revisions of the present RTL
  (`signoff/pending`, timing_margin): s29 routed at -0.002 ns and q14 at -0.031 ns, and they
  signed off at +0.119 and +0.001 ns after an ECO with setup repair. Earlier, s26 routed at -0.086 ns and q11 at +0.050 ns and signed
  off at +0.063 and +0.053 ns (q10 routed at +0.028 ns), on the MAC
  lanes' product, Booth-digit and initial-value registers, the cones of release 1.0's rebuild.
  In release 1.1 the base routed at +0.139 ns and the revision at +0.061 ns. The ECO keeps its
  setup repair, since without it q07's electrical repair cost 0.46 ns (`runs/s21_margin.rst`).
  Attempts: s20 and q05 (8a120b9) routed -0.547 and -0.860 ns; s21 and q06 (bbd3c62) -0.131 and
  +0.108 ns; s23 and q07 (2f49944) +0.091 and +0.105 ns; the release runs s24 and q08 (982b16b)
  -0.017 and +0.105 ns, s25 and q09 +0.139 and +0.061 ns, s26 and q10 -0.086 and +0.028 ns.
- Detailed routing still differs between runs of equal inputs and thread count. The rebuild of
  release 1.0 on a second machine of the same kind repeated synthesis, placement, the clock
  tree and global routing to the digit, then routed the base with 54 antenna nets (s16: 50) at
  -0.171 ns (s16: -0.203 ns) and the revision with 31 (q04: 33) at -0.166 ns (q04: -0.227 ns),
  and ended after the ECO at +0.011 ns (s16: +0.027 ns) and -0.057 ns (q04: +0.022 ns). One
  cause lay in the project's own clock-tree script: it created the SRAMs' clock buffers in the
  order of their object handles sorted as text, which are memory addresses, so that their order
  in the database could change from run to run, and s23 and s24 (equal netlist, placement and
  thread count) routed at +0.091 and -0.017 ns from tree databases that differed only in that
  order. Since commit e28e82a the script takes the SRAMs in the order of their names, and two
  tree runs from s24's placement wrote equal databases, byte for byte. Release 1.1 (s25, with
  the fix, on another machine of the same kind) then gave s24's figures to the digit through
  global routing and routed at +0.139 ns against s24's -0.017 ns (revision: +0.061 against
  q08's +0.105 ns), so the detailed route still varies by up to 0.16 ns from run to run, from
  a cause outside the project's scripts that was not found. The margin is what protects the
  verdict, and the revision does not have it yet.
- The four-state run of the RTL does not elaborate in Icarus Verilog 13: `jd_sequencer.v`
  indexes `lane_bank_select[b][l]` with two loop variables since commit ea15840
  (`signoff/pending`, four_state_rtl). The run of the final netlist passes (s29, q14).
- The base's start utilization misses 53% plus or minus 0.5 points (`signoff/pending`,
  utilization_start): 50.77% for the final netlist of s29 (s26: 50.14%). The revision's q14
  starts at 52.81% and ends at 53.04%, within the band. The outline stays as frozen.
- The patch stage stands in for a floorplan fix: the floorplan's pin-channel rows still end one
  site short of the core rows that continue them, and the stage's metal patch is tied to one net
  of the present netlist (it stops when that net no longer meets it). A layout from a changed
  floorplan should end those rows at the core rows instead.
- The clock tree misses the skew budget after four attempts (`signoff/pending`, clock_skew):
  clk_jd 0.363 ns at slow and 0.282 ns at fast in s29, 0.510 ns at slow and 0.344 ns at fast in q14, where insertion reaches 2.270 ns (2.2 allowed) and
  two SRAM clocks lead by 0.662 and 0.678 ns (0.65 allowed) in q14 (0.25 and 0.15
  allowed); earlier clk_jd 0.412 ns at slow in s26 and 0.679 ns in q10 (0.25 allowed), 0.249 ns at fast in s26
  (0.15); clk_ring 0.320 ns at slow in s26, where one of its four branches arrives up to 0.15 ns
  after the others (not investigated); q10's matched-filter write registers arrive at 2.505 ns,
  over the insertion budget of 2.2 ns. Release 1.1 gave 0.294 ns (s25) and 0.711 ns (q09),
  release 1.0 0.367 ns (s16) and 0.352 ns (q04).
  Timing sign-off uses the propagated clocks and passes at every corner. The fourth attempt
  (runs s17 to s19, `runs/s17_clock.rst`: pin-channel clock regions, a second leaf pass, a
  balance on the routed extraction) ended at 0.289 and 0.301 ns with negative setup slack and
  was taken out again.
- The ECO still needs one or two rounds, since its rounds count slew and capacitance misses
  that only the touch-up takes, and the touch-up two or three more detailed routes. Stage times
  of s29 and q14 are in `runs/s29_rebuild.rst` (ECO 2,472 and 3,207 s, touch-up 1,770 and 985 s,
  about 8,100 and 8,400 s to GDS side by side at seven threads each, on a faster machine than
  s26's); release 1.1 took 9,319 s and 11,076 s.
- `python3 model/jd_model.py tests/cases/edge SLOT DIR` fails for slots 1 to 4: `read_case` of
  the base model takes the length word's saturation bits (case `edge`) as part of the count. The
  model test and the case generator do not use it; the patched model reads the count alone. Not
  fixed.
- Mutant 90 (`input_diagonal`) differs only in words marked not valid; its proof is
  undecided. Mutant 12 is in the draw of the present RTL (make mutants and the sign-off of s26:
  survivors 12, 19, 29, 90, 91, 98 and 111, 90.0% of all, 80.0% of control): it inverts the reset
  term of the array's clock-gate enable, so that the array's clock stops during reset and runs in
  every cycle after it, and it has neither a test nor a proof yet (`signoff/pending`,
  mutant_survivors). The others are proved by `make mutant-proofs` (17 of 17 on the present RTL).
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
`make power-sources`. A clean checkout with an empty home folder took 10 min 6 s for commit 231f774, beside the start of
the release run, 15 min 7 s for a03cb99 at low priority beside a sign-off run and the
gate-level comparison, 10 min 12 s for 290667b on an otherwise idle machine, 11 min 20 s for e509e80 at the lowest
priority beside two layout runs, 11 min 20 s for d7ac1bd on an otherwise idle machine, 11 min 8 s for
03c8052 on an otherwise idle machine, 11 min 57 s for 01a5cef on an otherwise idle machine, 9 min 54 s for 1356d57 beside two layout runs, 7 min 35 s for
0024a27 on an otherwise idle machine, 15 min 39 s for 7da4727 beside two layout runs, and 12 min 33 s
for 373daa3 at low priority beside two sign-off runs.

Other targets: `make synth floorplan pdn place trial-route cts route eco size patch final`, `make views`,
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
