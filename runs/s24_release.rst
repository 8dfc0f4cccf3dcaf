Runs s24 and q08: a release run ended during the base's sign-off
=================================================================

``make release RELEASE_THREADS=7 SIGNOFF_ARGS=--record`` ran once, without a change of files, on a clean checkout of commit 982b16b with an empty ``build/`` (a link to a folder
outside the checkout), from 21:03 UTC on 26 December 2026. It built the base's grid database,
ran the base chain (s24) and the 64QAM chain (q08) side by side to GDS at seven threads each on
the 15 cores of the machine, then the sign-off runs one after the other with their own checks
beside each, the gate-level LLR comparison once both layouts had ended, and each revision's
views after its own sign-off run (the schedule of commit 982b16b). The command ran under
``scripts/peak_memory.py``, which sampled the resident memory of its whole process tree every
five seconds.

The RTL is that of commit 2f49944 for both revisions, the RTL of runs s23 and q07: the cones of
the rebuild of release 1.0 restructured cycle for cycle (``runs/s20_margin.rst``,
``runs/s21_margin.rst``). The flow is that of s23 and q07 with the ECO's setup repair on again
(263bf3d), the views without the assumed port driver (c5db1f3) and the release schedule of
982b16b.

Figures below were read from the run's build folder (``build/VARIANT/STAGE/timing.txt``,
``route.txt``, ``eco.txt``, ``size.txt``, ``time.txt``), from the sign-off reports and from the
memory trace. Release 1.0's endpoints within 0.2 ns were not counted by its flow: they were
counted afterwards on its own databases (the build folder of s16 and q04) with release 1.0's
scripts (``flow/setup.tcl`` of tag ``v1.0``), by the same ``find_timing_paths`` query as
``near_endpoints``; that reading gave release 1.0's WNS and TNS of every stage to the digit.
The rebuild's figures are those of its report; its endpoints within 0.2 ns were not counted.

Stages
------

Slow corner, WNS / TNS (ns) / endpoints within 0.2 ns of setup.

.. list-table::
   :header-rows: 1

   * - stage
     - base: release 1.0 (s16)
     - base: rebuild of 1.0
     - base: release 1.1 (s24)
     - 64QAM: release 1.0 (q04)
     - 64QAM: rebuild of 1.0
     - 64QAM: release 1.1 (q08)
   * - synthesis: cells without buffers, flip-flops
     - 76,226, 6,537
     - equal to s16
     - 80,197, 7,039
     - 83,340, 6,678
     - equal to q04
     - 83,070, 7,180
   * - placed
     - -0.184 / -0.65 / 148
     - -0.184
     - -0.097 / -0.10 / 137
     - -0.163 / -0.37 / 220
     - -0.163
     - +0.050 / 0 / 268
   * - after the tree
     - -0.154 / -0.50 / 258
     - -0.154
     - -0.160 / -0.16 / 135
     - -0.172 / -0.38 / 176
     - -0.172
     - +0.088 / 0 / 199
   * - register skew after the tree, slow / fast (ns)
     - 0.319 / 0.133
     - not in the report
     - 0.406 / 0.293
     - 0.268 / 0.119
     - not in the report
     - 0.266 / 0.190
   * - global route, before / after repair
     - -0.818 / -0.511 (TNS -9.57)
     - -0.818 / -0.511
     - -0.860 / -0.367 (TNS -3.23, 279 near)
     - -0.788 / -0.345 (TNS -7.85)
     - not in the report
     - -0.654 / -0.367 (TNS -3.59, 461 near)
   * - routed, before the ECO
     - -0.203 / -0.20 / 15
     - -0.171 / -0.19
     - **-0.017 / -0.02 / 6**
     - -0.227 / -0.91 / 113
     - -0.166 / -0.72
     - **+0.105 / 0 / 4**
   * - antenna nets after the detailed route
     - 50
     - 54
     - 58
     - 33
     - 31
     - 55
   * - hold routed, slow / fast
     - -0.005 / +0.006
     - not in the report
     - -0.035 / -0.036
     - -0.010 / +0.002
     - not in the report
     - -0.036 / -0.147
   * - after the ECO (round kept)
     - +0.027 / 0 (round 1)
     - not in the report
     - +0.082 / 0 / 5 (round 1)
     - +0.022 / 0 (round 2)
     - not in the report
     - +0.100 / 0 / 3 (round 2)
   * - after the touch-up (final database)
     - +0.027 / 0 / 23
     - +0.011
     - **+0.091 / 0 / 5**
     - +0.024 / 0 / 106
     - -0.057
     - **+0.100 / 0 / 3**
   * - hold final, slow / fast
     - +0.068 / +0.022
     - not in the report
     - +0.129 / +0.047
     - +0.113 / +0.060
     - not in the report
     - +0.134 / +0.047

Stage times (wall-clock seconds, both chains sharing the machine):

.. list-table::
   :header-rows: 1

   * - stage
     - s16
     - s24
     - q04
     - q08
   * - synthesis
     - 143
     - 157
     - 147
     - 170
   * - floorplan, grid
     - 25, 5
     - 29, 5
     - 32
     - 37
   * - placement
     - 998
     - 1,155
     - 1,019
     - 1,067
   * - clock tree
     - 539
     - 428
     - 656
     - 461
   * - routing
     - 4,046
     - 3,444
     - 4,525
     - 3,605
   * - ECO
     - 4,353
     - 5,834
     - 4,629
     - 4,997
   * - electrical touch-up
     - 1,118
     - 1,549
     - 1,216
     - 1,677
   * - GDS
     - 58
     - 89
     - 59
     - 81
   * - to GDS
     - 11,285
     - 12,681
     - 12,283
     - 12,095

Both layouts had ended by 00:34 (3 h 31 min of wall time against release 1.0's 3 h 28 min). Both
global routes had 0 overflow, and both detailed routes 0 router violations.
The routed pictures that ``flow/final.tcl`` wrote are ``runs/pictures/s24_routed.png`` and
``runs/pictures/q08_routed.png``.

The ECO's rounds:

.. list-table::
   :header-rows: 1

   * - after
     - base s24: setup / hold slow / hold fast (ns), slew and capacitance misses, antenna nets
     - 64QAM q08: the same
   * - routing
     - -0.017 / -0.035 / -0.036, 3 and 14, 58
     - +0.105 / -0.036 / -0.147, 0 and 17, 55
   * - ECO round 1
     - +0.082 / +0.124 / +0.047, 3 and 8, 0
     - +0.100 / -0.003 / -0.007, 0 and 8, 0
   * - ECO round 2
     - +0.081 / +0.114 / +0.048, 3 and 8, 0
     - +0.100 / +0.129 / +0.047, 0 and 9, 0
   * - touch-up
     - +0.091 / +0.129 / +0.047, 10 drivers resized, 0 left
     - +0.100 / +0.134 / +0.047, 10 drivers resized, 0 left

The base's first round added 222 cells (99 useful-skew buffers in front of 33 register clock
pins, one clock-trim buffer, hold buffers and diodes) and rerouted 4,151 nets, with two
antenna passes (879 and 894 s). The revision's round 1 repaired setup after its electrical
repair in the same round, where q07's ECO without setup repair had lost 0.46 ns
(``runs/s21_margin.rst``): +0.105 ns routed, +0.100 ns after the ECO.

Paths
-----

Before (the rebuild of release 1.0, from its report): ``u_sequencer.phase[2]`` to ``step[2]``
(routed -0.16 ns, 64QAM, 45 cells), ``record_column[28]`` to ``bank_write_data[58]`` (-0.17 ns),
``codes[3]`` to ``unit_index[1]`` (-0.05 ns), the lanes' products (lane 1 ``b_im[8]`` to
``p_ii[24]``, -0.17 ns), ``wb_shift_early`` to the lane result (+0.06 ns) and ``init_held`` to
``init_im`` (-0.02 ns).

After, the five worst routed paths of each revision (``route/paths_slow.txt``):

.. list-table::
   :header-rows: 1

   * - revision
     - path
     - routed
     - final
   * - base
     - ``u_sequencer.codes[1]`` to ``u_sequencer.pending[21]``
     - -0.02
     - +0.08
   * - base
     - ``u_sequencer.codes[1]`` to ``u_sequencer.pending[23]``
     - +0.15
     - +0.16
   * - base
     - lane 1 ``b_re_digits[3]`` to ``p_rr[28]``
     - +0.16
     - +0.16
   * - base
     - lane 1 ``a_im_ir[10]`` to ``p_ir[30]``
     - +0.17
     - +0.17
   * - base
     - ``u_sequencer.part_lane[1]`` to ``u_sequencer.pivot_done``
     - +0.19
     - +0.18
   * - 64QAM
     - lane 0 ``sign_re_2`` to ``acc_re[31]``
     - +0.10
     - +0.10
   * - 64QAM
     - lane 0 ``acc_im[2]`` to ``acc_im[30]``
     - +0.15
     - +0.12
   * - 64QAM
     - lane 3 ``acc_re[1]`` to ``acc_re[39]``
     - +0.15
     - +0.15
   * - 64QAM
     - lane 1 ``b_im_digits_ri[0]`` to ``p_ri[25]``
     - +0.16
     - beyond the five worst
   * - 64QAM
     - lane 0 ``sign_re_2`` to ``acc_re[35]``
     - +0.21
     - +0.22

The base's routed worst path is the issue decision's cone of the rebuild in another form:
``codes[1]`` to ``pending[21]`` has 23 cells after the register and 7.29 ns of data path,
launched at 2.14 ns and captured at 1.87 ns of clock arrival, so that 0.27 ns of register skew
makes it the worst. In s23, from the same netlist and placement, it was not among the five
worst routed paths (+0.091 to +0.19 ns, the accumulators' feedback and the products). The phase-to-step cone, the bank write
data, the products and the write-back shift of the rebuild are no longer among the worst.

Routing is not repeatable across these two runs
------------------------------------------------

s24 and s23 had equal netlists, equal placed databases (byte for byte) and the same thread
count on the same machine, and equal figures after the tree, yet their tree databases
differed. Read back instance by instance, they held the same cells at the same places with the
same connections, and differed only in the order of the ten SRAM clock buffers in the
database. The tree stage created those buffers in the order of the SRAMs' object handles
sorted as text, and a handle's text is a memory address. Every later step that walks the
database in its stored order could then choose differently: hold after the global-route repair
was +0.058 ns in s23 and +0.055 ns in s24, the detailed routes left 54 and 58 antenna nets, and
setup routed +0.091 and -0.017 ns. Commit e28e82a, after this run, takes the SRAMs in the order of
their names; two tree runs from s24's placed database with it (one thread each) wrote
byte-equal databases. This run was built before that fix.

Sign-off
--------

The base's sign-off run started when its layout ended and was ended, with the machine, about
80 minutes later, before it wrote its verdict or ``report.json``. The 64QAM revision's sign-off,
its views and the gate-level comparison's result were not reached. What the base's run had
printed by then, from its log:

- ``electrical`` failed 17 of 19: the slew at the slow corner at three data inputs of the
  SRAM ``u_mf0``, ``A_DIN[13]`` 0.784 ns, ``A_DIN[12]`` 0.723 ns and ``A_DIN[14]`` about
  0.68 ns, against the macro's limit of 0.595 ns. Each is driven by one ``sg13g2_buf_4``. The
  ECO's rounds had counted these three slew misses from routing on (the table above), in s23
  as well, and the touch-up did not take them, since it resized only drivers whose own output
  was over a limit.
- ``clocks`` failed 14 of 16: the clock pin slew at the typical corner, 183.77 ps against
  150 ps, at ``u_rsqrt.stage1_seed[4]_reg/CLK``, a register connected straight to a level-3
  net of the tree 400 um from its ``sg13g2_buf_16``. No stage of the flow loads the typical
  corner.
- Passed by then: ``slack`` 39 of 39, LVS, IR drop, the gate-level simulation 22 of 22, the
  mutants, routing and power.

Commit 231f774 answers both misses in the touch-up (``flow/size.tcl``): the driver of a load pin
over its limit is resized, and register clock pins are read at typical in a session of their
own (``flow/clock_pin_slew.tcl``, bound 140 ps), each pin over it getting a ``sg13g2_buf_4``
beside it; the stage fails on anything left. Run on this run's ECO database, the new
clock-pin session listed exactly ``u_rsqrt.stage1_seed[4]_reg/CLK`` at 0.18377 ns, the figure
of the sign-off run. The rest of the new touch-up was not run to its end on this database.

Memory of the release
---------------------

The trace of ``scripts/peak_memory.py`` (every five seconds, the whole process tree) peaked at
17.8 GiB while both layouts ran side by side. The sign-off phase was not traced to its end.

Cells and area by unit
----------------------

From ``make unit-cells`` (the flow's synthesis without flattening; the sum can differ a little
from the flat netlist) on release 1.0's RTL (tag ``v1.0``) and on the RTL of this release, with
the area columns of commit a71aecc. Cells without buffers, flip-flops, own area in um2 (slow
Liberty, buffers included, without the units below):

.. list-table::
   :header-rows: 1

   * - unit
     - base, release 1.0
     - base, release 1.1
     - 64QAM, release 1.0
     - 64QAM, release 1.1
   * - each of the four lanes
     - 10,558, 465, 123,213
     - 10,701, 507, 125,394
     - 11,028, 465, 126,998
     - 10,533, 507, 123,797
   * - u_mac_array
     - 18,739, 1,396, 246,736
     - 18,760, 1,396, 246,869
     - 18,676, 1,396, 246,450
     - 18,612, 1,396, 245,601
   * - u_sequencer
     - 10,410, 1,400, 155,380
     - 9,909, 1,428, 152,057
     - 10,642, 1,401, 157,732
     - 10,295, 1,429, 155,317
   * - u_bias_sinr
     - 5,923, 727, 89,374
     - 5,732, 727, 88,268
     - 6,210, 748, 94,423
     - 6,210, 748, 94,423
   * - u_demapper
     - 4,369, 232, 50,715
     - 4,364, 232, 50,564
     - 8,278, 344, 95,994
     - 8,282, 344, 96,210
   * - u_rsqrt
     - 3,938, 175, 44,282
     - 3,791, 142, 41,677
     - 3,948, 175, 44,266
     - 3,842, 142, 41,831
   * - u_llr_out
     - 892, 232, 17,681
     - 892, 232, 17,681
     - 892, 232, 17,681
     - 892, 232, 17,681
   * - u_ring
     - 1,099, 326, 23,575
     - 1,099, 326, 23,575
     - 1,131, 330, 23,837
     - 1,131, 330, 23,837
   * - u_loader
     - 395, 121, 8,453
     - 395, 121, 8,453
     - 394, 121, 8,453
     - 394, 121, 8,453
   * - clock gates, synchronisers, reset synchronisers, top level
     - 43, 12, 971
     - 43, 12, 971
     - 43, 12, 971
     - 43, 12, 971
   * - total without the SRAMs
     - 88,040, 6,481, 1,130,019
     - 87,789, 6,644, 1,131,691
     - 94,326, 6,619, 1,197,799
     - 91,833, 6,782, 1,179,512

The flat netlists of the flow count 76,226 cells without buffers and 6,537 flip-flops (release
1.0) against 80,197 and 7,039 (base, release 1.1), and 83,340 and 6,678 against 83,070 and 7,180
(64QAM). By unit, without flattening, the base changed by -251 cells and +163 flip-flops; the
flat netlist grew by 3,971 cells and 502 flip-flops. So the growth lies in the flat synthesis,
which keeps register copies that the synthesis by unit merges; the per-lane copies of operands,
shifts and constants of commits e5f9a60 to 2f49944 are such copies. The growth was not traced
cell by cell.

Not done
--------

- No verdict for either revision, no views, no gate-level comparison result: the machine was
  replaced during the base's sign-off run, which ended every run. The build folder was lost with
  it; the figures above were read from it before.
- The margin target (routed WNS of at least +0.10 ns before the ECO in both revisions) is met by
  the 64QAM revision (+0.105 ns) and missed by the base (-0.017 ns); the base's figure came from
  a tree database whose order of SRAM clock buffers was not fixed (fixed after this run).
