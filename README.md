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

The RTL was frozen at commit bc1b682. Later RTL changes need a reason from a report, a review
or a failing test; since the freeze, commit eeaca08 rebuilt the vector buffer's selects as kept
groups of four, with the routed timing report as its reason (record `runs/s06_correlation.rst`).

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`, table in
`runs/README.rst`). The whole sign-off run was made on the routed GDS of run s05 (frozen RTL
bc1b682, flow of 09dadf4, configuration of 88afc7b; record `runs/s05_signoff.rst`). Placement
and clock-tree figures of the present RTL and flow come from run s08b (RTL eeaca08, flow
b6ab09e). Bench, coverage and mutant figures are from the RTL of commit eeaca08.

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16 | at most 82,944 cycles | 62,560 cycles (62,559 for later slots) | bench `test=workload` |
| clk_jd period, slow corner 1.08 V 125 C, max RC, 5% OCV | 8.138 ns, WNS >= 0 at sign-off | sign-off: setup -1.257 ns, TNS -354.1 ns (func, slow); +1.926 typ, +2.760 fast; shift +1.634 / +4.278 / +5.761 | s05 |
| placed WNS within 5% of the period | >= -0.41 ns | -0.275 ns (capacitance and vias as sign-off extracts them); after the clock tree -0.395 ns | s08b |
| hold, slow and fast corners | >= 0 | sign-off: +0.177 slow, +0.083 typ, +0.007 fast, both modes | s05 |
| slew, capacitance, fanout limits | none over | 31 pins over slew and 22 over capacitance at slow, at the matched-filter SRAM pins | s05 |
| utilization of the final netlist | 53% at the start | placed netlist 48.88% of the free area (52.8% with the planned 8% for 64QAM) | s08b |
| outline | 3:2, long edge south | die 2,426.76 x 1,617.84 um, core 2,406.24 x 1,595.16 um, frozen | s05 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations, 0 antenna nets | s05 |
| DRC / LVS | clean | 0 markers over 862 KLayout rules; LVS clean (231,251 instances, 103,655 nets) | s05 |
| signals / grid layers | Metal1-Metal5 / Metal5 + TopMetal1, none on TopMetal2 | as required (routing check: nothing above Metal5 on signals, TopMetal1 on supplies) | s05 |
| scan | full scan, 8 chains, none mixing clocks | 6,412 scan flops, 7 chains on clk_jd, 1 on clk_ring; shift simulation through all 8 | s05 |
| cells | planned 31,500 (locked size limit 63,000 x 1.5) | 80,063 without buffers at LANES = 4 | s08b |
| static IR drop | within 3% per rail | 0.143% VSS (1.72 mV), 0.137% VDD (1.65 mV), fed at the 672 points a net where the chip's TopMetal2 straps land (`--only power,ir`) | s05 |
| power (workload) | none stated | 94.78 mW at typical (clock 26.1 mW, macros 12.4 mW) | s05 |
| gate-level simulation | every bench run | passes on the synthesised and final netlists | s05 |
| crossings, equivalence | pass | pass on s05 with the configuration of this revision (`--only`); rtl fails | s05 |
| coverage | 90% of lines and branches | 99.9% lines, 99.6% branches | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20; 6 survivors listed in signoff/pending | signoff --only mutants |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst` with `doc/numerics.rst` and `doc/schedule.rst`), interface
  specification (`doc/interface.rst`), review table (`doc/design_review.rst`), integration
  notes (`doc/integration.rst`). The outline is frozen in the specification, and the
  specification places the chip's TopMetal2 straps over the block (power grid section).
- Bit-exact reference model (`model/`) with its own floating-point test and the case
  generator for `tests/cases/`.
- Full RTL in `rtl/`, LANES = 4. Three lanes would take about 83,050 cycles a slot, over the
  budget (schedule, slot budget).
- Top-level bench (`tb/jd_tb.sv`, eleven runs), passing on the RTL, with the slot time
  checked exactly. Coverage and mutants run in CI.
- Constraints by mode (`flow/jd_func.sdc`, `flow/jd_shift.sdc`) and the flow from synthesis
  to GDS: floorplan, power grid, placement with setup repair, clock tree with the SRAM clocks
  taken ahead of the registers and repair after the tree, diodes at SRAM gates, global routing
  with repair of slew, capacitance, setup and hold on the global routes, antenna repair and
  fill, detailed routing, GDS through KLayout with a check of the stream against the database.
  The flow's parasitics match sign-off's: capacitance scaled per corner (max RC slow, min RC
  fast) and the technology LEF's cut resistances; its extraction of s05 reads sign-off's setup
  slack to the picosecond.
- One whole `signoff run` on a routed GDS (s05), both modes, three corners; every miss of it
  is mended in the configuration or listed in `signoff/pending`.
- Own checks (`make own-checks`): scan shift through every chain, a four-state Icarus run in
  which no control output is unknown after reset, utilization by the specification's
  definition, and the pin order against the interface specification. Each was seen to fail
  once on a bad input, and all four pass on the routed database of run s05.
  `make power-sources` fails when the power grid no longer gives the IR feed points that the
  sign-off configuration lists (seen to fail on an altered point).

Open:
- Setup at the slow corner: -1.257 ns on the routed s05. The flow changes since then (repair
  at global route with sign-off's parasitics, the kept buffer selects, removal of rebuffer
  chains) took the present RTL to -0.395 ns after the clock tree and -0.771 ns (TNS -125.5 ns) routed
  by the flow's own extraction, with 0 overflow, 0 router violations and 0 antenna nets (s08b);
  the sign-off command has not run on s08b yet. `flow/eco.tcl` (`make eco`, repair on the
  extracted routed database and rerouting of the touched nets) is written and under test, and
  is not in the chain to GDS.
- Slew and capacitance at the matched-filter SRAM pins on s05 (signoff/pending); the repair at
  global route is meant to remove them and has not been judged by sign-off yet.
- `make signoff` from a clean checkout was run once (s07, flow of 806fd45): it stopped in
  routing with GRT-0232 at the incremental global route after repair. The flow now routes
  every net globally again after the repairs; a clean end-to-end run has not completed.
- The `rtl` check fails on s05 (2,349 of 6,339 register next states unmatched, 154 RTL
  registers without partner); not analysed yet (signoff/pending).
- The clock tree has about 2.8 ns of insertion delay and 0.4 to 0.8 ns of register skew at
  the slow corner.
- The hand-off views (`make views`) are written by `flow/views.tcl`; only the slow corner was
  written (s05).
- The cell count is 2.5 times the plan's figure. The outline was grown to keep 53% for the
  final netlist.
- The 64QAM revision is not started.
- Six mutants survive, each analysed as a redundant term or a register loaded before use
  (signoff/pending).
- The bench did not tell apart a faulty saturation flag of the scaling write-back at one
  quotient (run s04 record); a comparison against the former expressions found it.
- 52 to 74 of the diodes for SRAM gates are left out where legalisation moved them over 60 um
  (the channel between `u_mf0` and `u_mf1`); the sign-off command does not see SRAM antennas.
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
`make power-sources`. A clean checkout took 13.8 minutes (commit c51e287).

Other targets: `make synth floorplan pdn place trial-route cts route final`, `make eco` (not in
the chain to GDS yet), `make views`, `make own-checks`, `make power-sources`,
`make signoff` (the flow to GDS, the whole sign-off command and the own checks; hours),
`make bench`, `make cases`. Results go to `build/`, which should be a link to a folder outside
the checkout.
