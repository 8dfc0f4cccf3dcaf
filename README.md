# Bayreuth-JD

Bayreuth-JD is the joint detector and soft demapper of a TD-SCDMA handset modem. For each
downlink timeslot it takes the matched-filter outputs of both data fields, the banded
correlation blocks of the system matrix and the noise estimate from channel estimation,
factors the noise-regularized matrix once by block LDLᴴ, solves both fields, computes the
diagonal of the inverse for the MMSE bias and SINR, and sends 5-bit max-log LLRs (QPSK and
16QAM in the `base` revision, 64QAM added in `qam64`) to the HARQ soft buffer. It is one flat block (`jd_top`) on IHP
SG13G2 with ten 512x32 SRAM macros, clocked at 122.88 MHz.

![Routed base revision (run s14)](runs/pictures/s14_routed.png)

The picture is the routed database of run s14 after its ECO and electrical touch-up (written by
`save_image` in `flow/final.tcl`): factor banks in the north row, the matched-filter pair with
`u_inv` in the south-west, the LLR pair with `u_piv` in the south-east, and the macro-free
corridor between them with the `ce_` and `llr_` pins on the south edge. Earlier pictures are in
`runs/pictures/` (s05, s10, s13), with the 64QAM revision's congestion map of run q02
(`runs/pictures/q02_congestion.png`).

The RTL was frozen at commit bc1b682. Later RTL changes need a reason from a report, a review
or a failing test. Since the freeze, commit eeaca08 rebuilt the vector buffer's selects as kept
groups of four, commits dcc2620, 95e7640, 3b2aa61 and 4e398b6 shortened the routed worst paths of
s08b, and commit 4347e90 packed the 28 register arrays of the sequencer and the MAC array, so
that every Verilog reader names their registers alike (the sign-off check against the RTL failed
on the names, `runs/rtl_names.rst`). None of them changes the schedule: the slot figure and every
output of the testbench are unchanged, cycle for cycle.

The 64QAM revision (`qam64`) is a patch on the base (`eco/`), which `make qam64-src` applies to a
copy of the tree. The base stays as it is and builds without it.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`, table in
`runs/README.rst`), as recorded up to commit f76f7c3. No run has reached SIGNOFF PASS, and
neither revision is signed off. The latest whole sign-off run was made on the routed GDS of run
s08b (RTL eeaca08, flow b6ab09e; `runs/s08b_signoff.rst`). Run s10 took the RTL of 4e398b6
through `make signoff` from a clean checkout up to routing and its ECO and sign-off checks by
stage (`runs/s10_signoff.rst`). Run s12 (flow 322bf0b) was stopped in global routing
(`runs/s12_channels.rst`). Run s13 (commit aa632b7) is the present RTL and flow; it ended in its
ECO stage with the session (`runs/s13_signoff.rst`). Bench, coverage and mutant figures are from
the present RTL (4347e90) in the clean-checkout CI run of commit f2a9f2b.

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16 | at most 82,944 cycles | 62,560 cycles (62,559 for later slots) | bench `test=workload` |
| clk_jd period, slow corner 1.08 V 125 C, max RC, 5% OCV | 8.138 ns, WNS >= 0 at sign-off | present RTL and flow, routed before the ECO (flow's extraction): -0.313 ns, TNS -1.1 ns, 5 endpoints (s13); s10 after its ECO, sign-off timing check: -1.293 ns; s08b whole run: -0.744 ns, TNS -54.5 ns | s13, s10, s08b |
| placed WNS within 5% of the period | >= -0.41 ns | present RTL and flow: -0.519 ns placed, -0.679 ns after the tree (s13); s10: -0.326 and -0.410; s12 with logic taken out of the pin channels: -0.750 and -1.020 | s13, s10, s12 |
| hold, slow and fast corners | >= 0 | sign-off: passes at every corner in both modes on s10 (flow's extraction +0.141 slow, +0.043 fast); s08b +0.184 slow, +0.100 typ, +0.021 fast | s10, s08b |
| slew, capacitance, fanout limits | none over | s10: 0 over slew, 11 drivers over 300 fF at slow (worst 368.9 fF); s08b: 1 pin over slew (u_mf0 B_WEN 0.677 ns) and 4 drivers over 300 fF | s10, s08b |
| utilization of the final netlist | 53% at the start | placed netlist 48.2% of the free area (52.0% with the planned 8% for 64QAM) | s10 |
| outline | 3:2, long edge south, die at most 3,926,110 um2 | die 2,426.76 x 1,617.84 um (3,926,109 um2), core 2,406.24 x 1,595.16 um, frozen | s08b |
| routing | no overflow, no DRC | s08b: 0 overflow, 0 router violations, 0 antenna nets; s10: 0 overflow, 0 router violations, 4 antenna nets after the ECO (fails) | s08b, s10 |
| DRC / LVS | clean | DRC pass over 862 KLayout rules; LVS clean (232,011 instances, 106,605 nets) | s08b |
| signals / grid layers | Metal1-Metal5 / Metal5 + TopMetal1, none on TopMetal2 | as required (nothing above Metal5 on signals, TopMetal1 on supplies) | s08b |
| scan | full scan, 8 chains, none mixing clocks | 6,428 scan flops, 7 chains on clk_jd, 1 on clk_ring | s10 |
| cells | planned 31,500 (locked size limit 63,000 x 1.5) | 77,331 without buffers at LANES = 4; by unit in the specification | s10 |
| static IR drop | within 3% per rail | 0.117% VSS (1.41 mV), 0.124% VDD (1.49 mV), fed at the 672 points a net where the chip's TopMetal2 straps land | s08b |
| power (workload) | none stated | 94.85 mW at typical | s08b |
| clock budget (specification) | insertion 2.2 ns, skew 0.25 ns, SRAM advance 0.35 to 0.65 ns at slow | after the tree in s13: 1.946 ns, 0.301 ns, 0.460 to 0.507 ns (fast: 0.854 ns, 0.138 ns, 0.201 to 0.239 ns); routed s08b: 2.73 ns, 0.54 ns, 0.66 to 0.77 ns | s13, s08b |
| SRAM-net antennas, strict deck | ratio at most 220 on Metal, no other marker | pass: 2 gates at 200.8, none on an SRAM net | s08b |
| gate-level simulation | every bench run | passes on the synthesised and final netlists | s08b |
| crossings, equivalence, structure | pass | pass on s10 (after renaming three clock nets that clashed with cell names) and on s08b; pass on a placed layout of the present RTL | s10, s08b, rtl names |
| check against the RTL (`rtl`) | pass | fails on s10 (1,705 of 6,400 next states, register names); passes on a placed layout of the present RTL (772 multiplier points on random runs) | s10, rtl names |
| coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | CI f2a9f2b |
| mutants | 85% of all, 70% in control | 28 of 30, 15 of 20; 7 survivors, 6 proved equivalent on the RTL of 4e398b6 (`make mutant-proofs`) | CI f2a9f2b |

### 64QAM revision

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16, every code 64QAM | at most 82,944 cycles | 62,560 cycles | `make qam64-bench` (commit 05ebd9a) |
| LLRs with the 64QAM enable clear | bit-identical to `base` over the base's regression | 11 of 11 runs, 71,418 words equal, same cycles; sequential equivalence with the enable tied low proved (13,918 of 13,918 points) | `runs/qam64_regression.rst` (05ebd9a) |
| pins, macros and outline | as `base` | `check_pins` and `check_macros_frozen` pass against the base's grid database (143 pins, 10 macros) | q01 |
| cells | about 8% over `base` | 84,306 without buffers (77,331 base of the same RTL and flow) | q01 |
| utilization at the start | 53% | 51.5% of the free area | q01 |
| setup at slow corner | WNS >= 0 | placed -1.281 ns, after the tree -1.095 ns, every worst path inside `u_demapper` (`low` to `metric_amplitude`), with the patch of 251d0f6; the patch of 3ad220b shortens the metric stage (demapper placed alone: -1.50 to -0.21 ns), not yet laid out | q01, `eco/README.rst` |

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
  to GDS: floorplan with rows brought to 10 um of the matched-filter pair's facing pin edges, power grid,
  placement with setup repair on wire estimates fitted to the routed extraction, clock tree
  with the SRAM clocks taken ahead of the registers, cloned array gates and balanced branches,
  global routing with repair of slew, capacitance, setup and hold, detailed routing, an ECO
  round on the extracted routed database (repair judged on extracted wires, changed nets on
  their global routes; diodes; rerouting of the touched nets), and GDS through KLayout with a
  check of the stream against the database. The flow's extraction reads sign-off's setup slack
  to the picosecond (s05, s08b).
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
  sign-off configuration (`signoff/jd_qam64.toml`). Review rows M1 to M11.
- Register names kept through synthesis, so that the check against the RTL proves every
  register (`runs/rtl_names.rst`).

Open:
- No run has reached SIGNOFF PASS, and no clean `make signoff` has run to its end (s13 ended
  in its ECO stage). Neither
  revision is signed off, and release 1.0 is not tagged.
- Setup at the slow corner. Sign-off reads -0.744 ns on s08b and -1.293 ns on s10 after its
  ECO (one detour net in the east pin channel). Run s13 of the present RTL and flow, with no
  rows in that channel, routed at -0.313 ns over five endpoints (`u_sequencer.record_column` to
  `bank_write_data`, and one multiplier of lane 3) before its ECO, which did not finish.
- Hold at the slow corner misses by 0.024 ns on one endpoint of the routed s13, before its ECO.
- The ECO of s10 left 4 antenna nets after its one antenna pass, and 11 drivers over 300 fF.
  The ECO now keeps 15% capacitance margin and allows two rounds and three antenna passes. In
  s13 its first round repaired 18 capacitance misses and hold, and its first antenna pass left
  5 of 43 pin violations; the run ended in the second pass, so no extracted ECO figure exists.
- The `rtl` check passes on a placed layout of the present RTL, not yet on a routed one. The
  tree stage's new net names have not reached a final netlist.
- The clock tree misses the skew budget: after the tree in s13 the register skew is 0.301 ns
  against 0.25 at the slow corner, with insertion 1.946 ns within its 2.2 ns. No routed tree of
  the present stage has been measured (routed s08b: 2.73 ns and 0.54 ns).
- Slew and capacitance at the write enable of `u_mf0` port B (s08b, `signoff/pending`).
- The ECO's reroute and its antenna pass each cost a full router pass (806 s and 773 s on s10
  with 12 threads).
- The hand-off views (`make views`) are written by `flow/views.tcl`; only the slow corner was
  written (s05), and none for `qam64`.
- The 64QAM revision: its RTL, testbench, regression comparison and proof pass, but its
  demapper missed setup by 1.1 to 1.3 ns at placement and after the tree (q01), the shorter
  metric stage of commit 3ad220b has not been laid out, and no layout of the revision has been
  routed. The patched model still misses the numerics limits on three random
  high-SNR slots (review row M8). Coverage, mutants and gate-level simulation were not run on
  the revision, and the regression comparison has not run on final netlists of both.
- Mutant 90 (`input_diagonal`) differs only in words marked not valid; its proof is
  undecided.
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
`make power-sources`. A clean checkout took 15 minutes (commit f2a9f2b, beside other runs).

Other targets: `make synth floorplan pdn place trial-route cts route eco final`, `make views`,
`make own-checks`, `make power-sources`, `make mutant-proofs`, `make unit-cells`,
`make signoff` (the flow to GDS, the whole sign-off command and the own checks beside it;
hours; `SIGNOFF_ARGS=--record` adds the run's row to `runs/signoff.csv`),
`make bench`, `make cases`. For the 64QAM revision: `make qam64-src`, `make qam64-bench`,
`make regression-compare`, `make seq-equiv`, and the flow targets with `VARIANT=qam64`
(`make signoff VARIANT=qam64`), which build the base's grid database first. Results go to `build/`, which should be a link to a folder outside
the checkout.
