# Bayreuth-JD

Bayreuth-JD is the joint detector and soft demapper of a TD-SCDMA handset modem. For each
downlink timeslot it takes the matched-filter outputs of both data fields, the banded
correlation blocks of the system matrix and the noise estimate from channel estimation,
factors the noise-regularized matrix once by block LDLᴴ, solves both fields, computes the
diagonal of the inverse for the MMSE bias and SINR, and sends 5-bit max-log LLRs (QPSK and
16QAM in this revision) to the HARQ soft buffer. It is one flat block (`jd_top`) on IHP
SG13G2 with ten 512x32 SRAM macros, clocked at 122.88 MHz.

![Placed base revision (run s02)](runs/pictures/s02_placed.png)

The picture is the placed database of run s02: factor banks in the north row, the
matched-filter pair with `u_inv` in the south-west, the LLR pair with `u_piv` in the
south-east, and the macro-free corridor between them.

## Targets and measured results

Figures come from the runs named in the last column (records in `runs/`). The bench and
mutant figures are from the RTL of commit b83afea; the synthesis figures are from the RTL of commit
33aa29c, and the placement figures from the clean-checkout CI run of commit 67f353b (s03).

| target | required | measured | run |
|---|---|---|---|
| slot time at K = 16 | at most 82,944 cycles | 62,560 cycles | bench `test=workload` |
| clk_jd period, slow corner 1.08 V 125 C, 5% OCV | 8.138 ns, WNS >= 0 at sign-off | placed WNS -2.22 ns, TNS -1,620 ns (no timing repair yet) | s03 |
| hold, slow and fast corners | >= 0 | placed -0.53 ns slow, -0.22 ns fast (before any hold repair) | s03 |
| utilization of the final netlist | 53% at the start | base netlist 49.0% (55.9% with placement buffers) | s02 |
| outline | 3:2, long edge south | die 2,404.08 x 1,602.72 um, core inset 10.08 um | s02 |
| trial global route | no overflow | 0 overflow | s02 |
| signals / grid layers | Metal1-Metal5 / Metal5 + TopMetal1, none on TopMetal2 | as required (check_floorplan) | s02 |
| scan | full scan, 8 chains, none mixing clocks | 6,147 scan flops, 7 chains on clk_jd, 1 on clk_ring | s02 |
| cells | planned 31,500 (locked size limit 63,000 x 1.5) | 77,923 without buffers at LANES = 4 | s01 |
| static IR drop | within 3% per rail | not measured yet | |
| ring clock, scan shift, port budgets | 20 MHz, 25 MHz, 3.3/3.7/20 ns | constrained; early sign-off check passes | early check on s02 |
| mutants | 26 of 30, 14 of 20 in control | check passes; 8 survivors listed in signoff/pending | signoff --only mutants |

## What is closed and what is open

Closed:
- Specification (`doc/plan.rst` with `doc/numerics.rst` and `doc/schedule.rst`), interface
  specification (`doc/interface.rst`), review table (`doc/design_review.rst`), integration
  notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`) with its own floating-point test and the case
  generator for `tests/cases/`.
- Full RTL in `rtl/`, LANES = 4 (three lanes meet the slot budget by only 600 cycles, see
  run s01).
- Top-level bench (`tb/jd_tb.sv`, eleven runs), passing on the RTL.
- Constraints by mode (`flow/jd_func.sdc`, `flow/jd_shift.sdc`) and the flow through
  placement with a trial global route; `signoff run --early` passes on the placed database.

Open:
- Placed timing misses the 5% target (WNS -2.22 ns against -0.41 ns). The worst paths are
  the lanes' initial-value and operand selection and the sequencer's phase decode (runs s02
  and s03 list them).
- Gate-level simulation has not been run. Yosys warns of conflicting drivers on function
  locals in the sequencer and the array during synthesis; the mapped netlist passes
  `check -assert`, but only gatesim can show that it behaves as the RTL.
- The cell count is 2.5 times the plan's figure. The floorplan was grown to keep 53% for the
  final netlist.
- Clock tree, routing, GDS and the whole sign-off run, coverage, the scan shift and
  four-state simulations as project scripts, IR drop and the hand-off views are not built yet.
- The 64QAM revision is not started.
- Eight mutants survive (sequencer resets and state bits, bias stage). The check passes, but
  each survivor still needs a test that reaches it.
- `make ci` took 23 min 53 s on a clean checkout (run s03), most of it placement (10 minutes)
  and the mutant runs (6 minutes), against an aim of 20.
- The floorplan figures in the specification are still the planning estimate; the real
  outline (die 2,404.08 x 1,602.72 um from the first synthesis) is in runs/s02_place.rst and
  enters the specification at RTL freeze.
- Items that fail and are known stand in `signoff/pending` with their reason.

## Use

Tools the project needs: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which `.ci/run` calls:

    make ci

It runs the model's own test, `signoff run signoff/jd.toml --only lock,design,bench,mutants`,
the flow through placement (synthesis, floorplan, power grid, placement; each stage stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`. Other targets: `make synth floorplan pdn place trial-route`,
`make bench`, `make cases`. Results go to `build/`, which should be a link to a folder
outside the checkout.
