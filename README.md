# Bayreuth-JD

Bayreuth-JD is the joint detector and soft demapper of a TD-SCDMA handset modem. For each
downlink timeslot it takes the matched-filter outputs of both data fields, the banded
correlation blocks of the system matrix and the noise estimate from channel estimation,
factors the noise-regularized matrix once by block LDLᴴ, solves both fields, computes the
diagonal of the inverse for the MMSE bias and SINR, and sends 5-bit max-log LLRs (QPSK and
16QAM in this revision) to the HARQ soft buffer. It is one flat block (`jd_top`) on IHP
SG13G2 with ten 512x32 SRAM macros, clocked at 122.88 MHz.

![Routed base revision (run s05)](runs/pictures/s05_layout.png)

The picture is the routed database of run s05 with wires hidden: factor banks in the north
row, the matched-filter pair with `u_inv` in the south-west, the LLR pair with `u_piv` in the
south-east, and the macro-free corridor between them with the `ce_` and `llr_` pins on the
south edge. `runs/pictures/s05_routed.png` shows the wiring.

The RTL is frozen at commit bc1b682. Later RTL changes need a reason from a report, a review
or a failing test.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`). Run s05 is the
frozen RTL (commit bc1b682) placed with the flow of commit 3e2ef80; its clock tree, routing
and GDS come from the flow of commit 09dadf4. Routed timing is the sign-off command's timing
group on that GDS (`--only timing`); the whole run has not been made. Bench, coverage and mutant figures are from the RTL of commit
bc1b682.

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16 | at most 82,944 cycles | 62,560 cycles (62,559 for later slots) | bench `test=workload` |
| clk_jd period, slow corner 1.08 V 125 C, 5% OCV | 8.138 ns, WNS >= 0 at sign-off | sign-off command on the routed GDS: setup -1.257 ns (func, slow), +1.634 ns (shift); placed -0.054 ns | s05 |
| placed WNS within 5% of the period | >= -0.41 ns | -0.054 ns | s05 |
| hold, slow and fast corners | >= 0 | sign-off command: +0.177 ns slow, +0.007 ns fast, both modes | s05 |
| utilization of the final netlist | 53% at the start | 52.6% (base 48.7% scaled by the planned 8%) | s05 |
| outline | 3:2, long edge south | die 2,426.76 x 1,617.84 um, core 2,406.24 x 1,595.16 um, frozen | s05 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 antenna nets (209 diodes) | s05 |
| signals / grid layers | Metal1-Metal5 / Metal5 + TopMetal1, none on TopMetal2 | as required (check_floorplan) | s05 |
| scan | full scan, 8 chains, none mixing clocks | 6,412 scan flops, 7 chains on clk_jd, 1 on clk_ring | s05 |
| cells | planned 31,500 (locked size limit 63,000 x 1.5) | 79,547 without buffers at LANES = 4 | s05 |
| static IR drop | within 3% per rail | 0.14% (1.7 mV) fed over every TopMetal1 pin; the chip's landing points are not set as sources yet | s05 |
| power (workload) | none stated | 94.8 mW (clock 26.1 mW, macros 12.4 mW) | s05 |
| ring clock, scan shift, port budgets | 20 MHz, 25 MHz, 3.3/3.7/20 ns | constrained; early sign-off check passes | CI |
| coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20; 7 survivors listed in signoff/pending | signoff --only mutants |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst` with `doc/numerics.rst` and `doc/schedule.rst`), interface
  specification (`doc/interface.rst`), review table (`doc/design_review.rst`), integration
  notes (`doc/integration.rst`). The outline is frozen in the specification.
- Bit-exact reference model (`model/`) with its own floating-point test and the case
  generator for `tests/cases/`.
- Full RTL in `rtl/`, LANES = 4, frozen. Three lanes would take about 83,050 cycles a slot,
  over the budget (schedule, slot budget).
- Top-level bench (`tb/jd_tb.sv`, eleven runs, about 20 s together), passing on the RTL, with
  the slot time checked exactly. Coverage and mutants run in CI.
- Placed timing within 5% of the period (run s05).
- Constraints by mode (`flow/jd_func.sdc`, `flow/jd_shift.sdc`) and the flow from synthesis
  to GDS: floorplan, power grid, placement with setup repair, clock tree with the SRAM clocks
  taken ahead of the registers, routing with antenna repair and fill, GDS through KLayout with
  a check of the stream against the database.
- Own checks (`make own-checks`): scan shift through every chain, a four-state Icarus run in
  which no control output is unknown after reset, utilization by the specification's
  definition, and the pin order against the interface specification. Each was seen to fail
  once on a bad input, and all four pass on the routed database of run s05.

Open:
- The whole `signoff run` on the routed GDS of s05 has not been made. Its timing group ran
  (both modes, three corners) and fails on setup (-1.257 ns, func, slow corner) and on slew
  and capacitance at the matched-filter SRAM pins; both stand in `signoff/pending`. The layout
  group passes (placement, antenna, grid, routing, macros, power, IR drop), but IR drop is fed
  over every TopMetal1 pin rather than where the chip's TopMetal2 grid lands, which the
  specification does not state yet. DRC, LVS, gate-level simulation of the final netlist and
  equivalence are not run yet. `make signoff` is
  written but has not been run end to end.
- No timing repair runs after the clock tree yet; the flow's own extraction reads setup
  0.58 ns better than the sign-off command's.
- The clock tree has 2.6 ns of insertion delay and 0.6 ns of register skew at the slow
  corner.
- The hand-off views (`make views`: LEF, Liberty for each corner written one corner a session,
  netlist, SPEF, SDC, GDS) are written by `flow/views.tcl` but not checked yet.
- The cell count is 2.5 times the plan's figure. The outline was grown to keep 53% for the
  final netlist.
- The 64QAM revision is not started.
- Seven mutants survive; five are redundant terms or registers loaded before use, one is not
  analysed (signoff/pending).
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
supply), `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`. A
clean checkout took 23.5 minutes on a loaded machine (commit bc1b682).

Other targets: `make synth floorplan pdn place trial-route cts route final`, `make own-checks`,
`make signoff` (the flow to GDS, the whole sign-off command and the own checks; hours),
`make bench`, `make cases`. Results go to `build/`, which should be a link to a folder outside
the checkout.
