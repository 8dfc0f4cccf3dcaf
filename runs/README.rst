Runs
====

One row for each run that decided something. WNS and TNS are at the slow corner (1.08 V,
125 C) with 5% derate and 0.25 ns setup uncertainty, with ideal clocks and placement
parasitics up to placement and propagated clocks after the clock tree. Each record gives its
thread count and stage times.

.. list-table::
   :header-rows: 1

   * - run
     - RTL / flow commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - s01
     - 33aa29c
     - synthesis at LANES 4 and 3
     -
     -
     -
     -
     -
     - 0.982 / 0.850 mm² cells
     - s01_lanes.rst
   * - s02
     - 33aa29c / 0c4fff4
     - placement, trial global route
     - -2.15
     - -2,691
     - -0.55 slow, -0.22 fast
     - 0
     - not run
     - die 3.853 mm², 49.0% netlist utilization
     - s02_place.rst
   * - s03
     - 67f353b
     - placement (clean-checkout CI run)
     - -2.22
     - -1,620
     - -0.53 slow, -0.22 fast
     -
     - not run
     - die 3.853 mm²
     - s02_place.rst (last section)
   * - s04
     - 920d75e / 3e2ef80
     - placement with setup repair
     - -0.42
     - -73.7
     - -0.54 slow, -0.22 fast
     -
     - not run
     - die 3.926 mm², 48.9% netlist utilization
     - s04_place.rst
   * - s05
     - bc1b682 / 3e2ef80, 09dadf4
     - placement; clock tree; routing and GDS
     - -0.054; -0.384; -0.673
     - -0.06; -4.7; -66.8
     - placed -0.55 / -0.22; after the tree +0.174 / +0.048; routed -0.077 / -0.089 (slow / fast)
     - 0
     - 0 router violations, 0 antenna nets
     - die 3.926 mm², 48.7% netlist utilization
     - s05_freeze.rst
   * - s05 sign-off
     - bc1b682 / 09dadf4, configuration 88afc7b
     - whole sign-off run on the routed GDS, both modes, three corners
     - -1.257 (sign-off)
     - -354.1
     - +0.177 slow, +0.083 typ, +0.007 fast
     - 0
     - 0 DRC markers, LVS clean
     - 94.78 mW, IR 0.14%
     - s05_signoff.rst
   * - s06
     - bc1b682 / 806fd45
     - clock tree; global route with repair (stopped in detailed routing)
     - -0.857; -0.923 before and -0.695 after repair at global route
     - -21.7; -402.3 / -48.6
     - +0.171 / +0.050 after the tree
     - 0
     - not run
     - die 3.926 mm²
     - s06_correlation.rst
   * - s07
     - 806fd45 (clean checkout, ``make signoff``)
     - placement, clock tree; routing stopped (GRT-0232 in the incremental route after repair)
     - -0.743 after the tree; -1.489 before and -0.517 after repair at global route
     - -22.0; -372.8 / -72.7
     - +0.179 / +0.011 after the tree
     - 0 at the first global route
     - not run
     - die 3.926 mm²
     - s08_rebuild.rst
   * - s08, s08b
     - eeaca08 (clean checkout) / b6ab09e for the clock tree of s08b
     - placement; clock tree (s08: -1.03 with a 40-rebuffer chain; s08b: chains removed)
     - -0.275 placed; -0.395 after the tree (s08b)
     - -8.2; -18.5
     - +0.168 / +0.048 after the tree
     -
     - not run
     - 48.88% netlist utilization
     - s08_rebuild.rst
   * - s08b routed, sign-off
     - eeaca08 / b6ab09e
     - routing and GDS; whole sign-off run
     - -0.771 at global route; -0.744 extracted and at sign-off
     - -125.5; -54.5
     - +0.184 / +0.021 (slow / fast, sign-off)
     - 0
     - 0 router violations, 0 antenna nets; DRC pass, LVS clean
     - 94.85 mW, IR 0.12%
     - s08_rebuild.rst, s08b_signoff.rst
   * - s09
     - analysis of the s08b databases
     - placement estimate against the routed extraction
     - -0.342 estimated against -0.744 extracted on the routed s08b
     -
     -
     -
     -
     -
     - s09_correlation.rst
   * - s10
     - 4e398b6 / 1c0b29c to 9aa9cc1, ECO of a3765e5
     - ``make signoff`` from a clean checkout through routing; ECO, GDS and sign-off checks by stage
     - -0.326 placed; -0.410 after the tree; -1.778 after repair at global route; -3.256 routed; -1.293 after the ECO (sign-off timing check)
     - -1.0; -1.0; -17.6; -23.6; -4.8
     - +0.053 / +0.050 after the tree; +0.091 / +0.007 routed; +0.141 / +0.043 after the ECO
     - 0
     - 0 router violations; 4 antenna nets after the ECO; DRC and LVS not run
     - 48.2% netlist utilization
     - s10_signoff.rst
   * - s11
     - 4e398b6 / 40ec8af
     - clock tree on the s10 placement
     - -0.361 after the tree
     - -0.65
     - +0.056 / +0.050
     -
     - not run
     -
     - s11_clock_tree.rst
   * - s12
     - 4e398b6 / 322bf0b
     - ``make signoff`` from a clean checkout, stopped in the first global route
     - -0.750 placed; -1.020 after the tree
     - -154.3; -384.6
     - +0.113 / +0.050 after the tree
     - not reached
     - not run
     - as s10
     - s12_channels.rst
   * - rtl names
     - 4347e90 / 0938260
     - synthesis and CI placement of the renamed RTL; logic checks on the placed database
     -
     -
     -
     -
     - not run
     - 6,537 flip-flops
     - rtl_names.rst
   * - q01
     - 4e398b6 + patch of 251d0f6 / cda5a0b
     - 64QAM revision: synthesis, start on the base's grid, placement, clock tree
     - -1.281 placed; -1.095 after the tree
     - -30.3; -52.3
     - +0.148 / +0.051 after the tree
     - not reached
     - not run
     - 51.5% netlist utilization at the start
     - q01_qam64_layout.rst
   * - s13
     - 4347e90 / aa632b7
     - ``make signoff`` from a clean checkout, ended in the ECO's second antenna pass with the session
     - -0.519 placed; -0.679 after the tree; -0.625 after repair at global route; -0.313 routed
     - -1.6; -2.4; -10.9; -1.1
     - +0.067 / +0.051 after the tree; -0.024 / +0.018 routed
     - 0
     - 0 router violations, 40 antenna nets for the ECO; DRC and LVS not run
     - 6,537 flip-flops
     - s13_signoff.rst
   * - s14
     - 4347e90 / 475e4d0 to routing, 806d845 ECO, 6139dc3 touch-up
     - ``make route`` from an empty build, then ``make signoff SIGNOFF_ARGS=--record`` in the same folder
     - -0.519 placed; -0.679 after the tree; -0.625 after repair at global route; -0.351 routed; +0.052 after the ECO; +0.054 after the touch-up; sign-off slack passes
     - -1.6; -2.4; -10.9; -1.5; 0; 0
     - +0.128 / +0.027 after the touch-up; sign-off passes
     - 0
     - 0 router violations, 0 antenna nets; sign-off LVS, routing and antenna pass
     - 48.57% netlist utilization on the final database
     - s14_signoff.rst
   * - q02
     - 4347e90 + patch with 3ad220b / e77086b
     - 64QAM revision: ``make route VARIANT=qam64`` from an empty build; ECO started
     - -0.234 placed; -0.182 after the tree; -0.449 after repair at global route; -0.087 routed
     - -0.24; -0.24; -9.6; -0.2
     - +0.002 / +0.009 routed
     - 0
     - 0 router violations, 39 antenna nets for the ECO
     - 50.23% netlist utilization at the start
     - q02_qam64_layout.rst
   * - s15
     - 564983f / 1e60af2 to the ECO, 28bad72 touch-up
     - base: ``make release`` from an empty build (stopped in the touch-up), touch-up and GDS again, ``make signoff SIGNOFF_ARGS=--record``
     - -0.184 placed; -0.154 after the tree; -0.511 after repair at global route; -0.203 routed; +0.027 after the ECO and the touch-up
     - -0.65; -0.50; -9.6; -0.20; 0
     - +0.068 / +0.022 after the touch-up
     - 0
     - 0 router violations, 0 antenna nets
     - 48.57% netlist utilization on the final database
     - s15_release.rst
   * - q03
     - 564983f + patches of 1e60af2 / 1e60af2 to the ECO, 995c2fe touch-up
     - 64QAM revision: ``make release`` from an empty build, the same run as s15; sign-off in the second ``make release``
     - -0.163 placed; -0.172 after the tree; -0.345 after repair at global route; -0.227 routed; +0.022 after the ECO; +0.024 after the touch-up
     - -0.37; -0.38; -7.8; -0.91; 0; 0
     - +0.113 / +0.060 after the touch-up
     - 0
     - 0 router violations, 0 antenna nets
     - 50.99% netlist utilization at the start, 51.28% on the final database
     - s15_release.rst
   * - s16
     - 564983f / d2e350c (release 1.0, tag v1.0)
     - base: one ``make release`` from an empty build, to SIGNOFF PASS without a stop
     - -0.184 placed; -0.154 after the tree; -0.203 routed; +0.027 after the ECO and the touch-up; sign-off +0.027
     - -0.65; -0.50; -0.20; 0
     - +0.068 / +0.022 at sign-off
     - 0
     - 0 router violations, 0 antenna nets; sign-off ``drc`` 0 violations
     - 48.57% netlist utilization on the final database
     - s16_release.rst
   * - q04
     - 564983f + patches of d2e350c / d2e350c (release 1.0, tag v1.0)
     - 64QAM revision: the same ``make release`` as s16, to SIGNOFF PASS without a stop
     - -0.163 placed; -0.172 after the tree; -0.227 routed; +0.022 after the ECO; +0.024 after the touch-up; sign-off +0.028
     - -0.37; -0.38; -0.91; 0; 0
     - +0.113 / +0.060 at sign-off
     - 0
     - 0 router violations, 0 antenna nets; sign-off ``drc`` 0 violations
     - 50.99% netlist utilization at the start, 51.28% on the final database
     - s16_release.rst
   * - s17
     - 564983f / 3cccb0e to placement, 4ada8b6 from the tree
     - base: ``make signoff`` at 14 threads with pin-channel clock regions and a second leaf pass; sign-off fails electrical (a clock fanout of 16) and slack
     - -0.184 placed; -0.205 after the tree; -0.044 routed; -0.060 after the ECO; -0.063 after the touch-up
     - -0.65; -0.70; -0.12; -0.10; -
     - +0.065 / +0.019 after the touch-up
     - 0
     - 0 router violations, 0 antenna nets
     - 48.87% netlist utilization on the final database
     - s17_clock.rst
   * - s18
     - 564983f / 914e468 from the ECO, on s17's routed database
     - base: ECO with a clock balance on the routed extraction; stopped in the touch-up
     - -0.201 after the ECO
     - -0.41
     - +0.031 / +0.008 after the ECO
     - 0
     - 0 router violations, 0 antenna nets
     -
     - s17_clock.rst
   * - s19
     - 564983f / 3cbea3e with the tree stage of 3cccb0e, from s16's placement
     - base: pin-channel clock regions alone, to routing (clock skew 0.268 ns routed)
     - -0.205 after the tree; -0.186 routed
     -
     - -0.073 / -0.019 routed
     - 0
     - not run
     -
     - s17_clock.rst
   * - s20
     - 8a120b9
     - base: sequencer and lanes restructured for margin, to detailed routing
     - -0.111 placed; -0.014 after the tree; -0.489 global route after repair; -0.547 routed
     - -0.18; -0.04; -14.0; -1.49
     - +0.056 / +0.019 routed
     - 0
     - 0 router violations, 47 antenna nets
     - 79,256 cells without buffers, 6,821 flip-flops
     - s20_margin.rst
   * - q05
     - 8a120b9
     - 64QAM revision of the same RTL, side by side with s20, to detailed routing
     - -1.391 placed; -1.267 after the tree; -1.224 global route after repair; -0.860 routed
     - -3.41; -2.96; -13.4; -3.50
     - +0.199 slow at global route
     - 0
     - 0 router violations, 48 antenna nets
     - 82,486 cells without buffers, 6,962 flip-flops
     - s20_margin.rst
   * - P2
     - 8a120b9 with operand register copies in the lanes (not committed)
     - base: placement trial
     - +0.011 placed
     - 0
     - -0.621 / -0.260 placed
     -
     -
     - 83,405 cells without buffers, 7,973 flip-flops
     - s20_margin.rst
   * - s21
     - bbd3c62
     - base: lane copies, u_rsqrt stage 3 bits, no hold repair at global route, to detailed routing
     - -0.324 placed; -0.094 after the tree; -0.256 global route after repair; -0.131 routed
     - -2.78; -0.27; -2.33; -0.131
     - +0.015 / -0.035 routed
     - 0
     - 0 router violations, 35 antenna nets
     - 80,366 cells without buffers, 6,935 flip-flops
     - s21_margin.rst
   * - q06
     - bbd3c62
     - 64QAM revision of the same RTL, side by side with s21, to detailed routing
     - -0.185 placed; -0.133 after the tree; -0.261 global route after repair; +0.108 routed
     - -0.44; -0.38; -1.57; 0
     - +0.051 / -0.106 routed
     - 0
     - 0 router violations, 59 antenna nets
     - 84,791 cells without buffers, 7,076 flip-flops
     - s21_margin.rst
   * - s22
     - 2954d7b
     - base: pivot clamp applied late, placement and tree at four threads
     - -0.392 placed; -0.072 after the tree
     - -1.55; -0.072
     - +0.069 / +0.050 after the tree
     -
     -
     -
     - s21_margin.rst
   * - P3
     - 2954d7b with the placer's net weight at 5 (not committed)
     - base: placement trial
     - -0.392 placed (equal to s22)
     - -1.55
     -
     -
     -
     -
     - s21_margin.rst
   * - s23
     - 2f49944
     - base: pivot clamp late, lane start constant a stage ahead, to the ECO's first round
     - -0.097 placed; -0.160 after the tree; -0.367 global route after repair; +0.091 routed; +0.090 after ECO round 1 (no setup repair)
     - -0.10; -0.16; -3.23; 0
     - -0.052 / -0.038 routed
     - 0
     - 0 router violations, 54 antenna nets
     - 80,197 cells without buffers, 7,039 flip-flops
     - s21_margin.rst
   * - q07
     - 2f49944
     - 64QAM revision of the same RTL, side by side with s23, to the ECO's first round
     - +0.050 placed; +0.088 after the tree; -0.367 global route after repair; +0.105 routed; -0.354 after ECO round 1 (no setup repair)
     - 0; 0; -3.59; 0
     - -0.015 / -0.149 routed
     - 0
     - 0 router violations, 56 antenna nets
     - 83,070 cells without buffers, 7,180 flip-flops
     - s21_margin.rst
   * - s24
     - 2f49944 / 982b16b
     - base: release run, to GDS; sign-off ended with the machine
     - -0.097 placed; -0.160 after the tree; -0.367 global route after repair; -0.017 routed; +0.082 after the ECO; +0.091 final
     - -0.10; -0.16; -3.23; -0.02; 0; 0
     - +0.129 / +0.047 final
     - 0
     - 0 router violations; sign-off electrical 17/19, clocks 14/16 (SRAM data input slew, one clock pin slew)
     - 80,197 cells without buffers, 7,039 flip-flops
     - s24_release.rst
   * - q08
     - 2f49944 / 982b16b
     - 64QAM revision, side by side with s24, to GDS
     - +0.050 placed; +0.088 after the tree; -0.367 global route after repair; +0.105 routed; +0.100 after the ECO; +0.100 final
     - 0; 0; -3.59; 0; 0; 0
     - +0.134 / +0.047 final
     - 0
     - 0 router violations; not signed off
     - 83,070 cells without buffers, 7,180 flip-flops
     - s24_release.rst
   * - s25
     - 2f49944 / 231f774
     - base: release 1.1, to GDS and sign-off: SIGNOFF PASS jd-base
     - -0.097 placed; -0.160 after the tree; -0.367 global route after repair; +0.139 routed; +0.140 after the ECO; +0.143 final; sign-off +0.143
     - -0.10; -0.16; -3.23; 0; 0; 0
     - +0.112 / +0.051 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 80,197 cells without buffers, 7,039 flip-flops
     - s25_release.rst
   * - q09
     - 2f49944 / 231f774, touch-up on a03cb99
     - 64QAM revision of release 1.1, side by side with s25: SIGNOFF PASS jd-qam64
     - +0.050 placed; +0.088 after the tree; -0.367 global route after repair; +0.061 routed; +0.027 after the ECO; +0.024 final; sign-off +0.024 ns
     - 0; 0; -3.59; 0; 0; 0
     - +0.088 / +0.052 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 83,070 cells without buffers, 7,180 flip-flops
     - s25_release.rst
   * - s26
     - 5ec0761 / aaab74e, touch-up on 1020f87
     - base, formats F, P and J: to GDS and sign-off, SIGNOFF PASS jd-base
     - -0.035 placed; +0.009 after the tree; -0.698 global route after repair; -0.086 routed; +0.066 after the ECO; +0.063 final; sign-off +0.063
     - -0.07; 0; -4.12; -0.20; 0; 0
     - +0.045 / +0.023 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 78,748 cells without buffers, 7,039 flip-flops
     - s26_release.rst
   * - q10
     - 5ec0761 / aaab74e, touch-up on 1020f87
     - 64QAM revision of the same RTL, side by side with s26: to GDS and sign-off, SIGNOFF PASS jd-qam64
     - +0.015 placed; -0.016 after the tree; -0.273 global route after repair; +0.028 routed; +0.064 after the ECO; +0.064 final; sign-off +0.064
     - 0; -0.02; -3.22; 0; 0; 0
     - +0.094 / +0.040 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 84,714 cells without buffers, 7,179 flip-flops
     - s26_release.rst
   * - q11
     - 833d415 / 1020f87, sign-off on d2f423c
     - 64QAM revision with the formats of 64QAM slots at E = 10, alone at twelve threads on s26's grid database: to GDS and sign-off, SIGNOFF PASS jd-qam64
     - -0.046 placed; +0.043 after the tree; -0.348 global route after repair; +0.050 routed; +0.053 after the ECO; +0.053 final; sign-off +0.053
     - -0.05; 0; -2.51; 0; 0; 0
     - +0.107 / +0.027 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 84,955 cells without buffers, 7,180 flip-flops
     - q11_formats.rst
   * - n01
     - 38cd45c, 8a7a561, 38a8ce1
     - row formats of Dinv and finer G in both revisions: benches, model tests, format draws and the regression comparison only, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - n01_row_formats.rst
   * - n02
     - 7b11a4c, 472f22d, 27bea2a
     - opt-in row formats of the pivot reciprocals and X in the model, and Dinv guard bits: format draws and model test only, RTL unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - n02_reciprocal_formats.rst
   * - n03
     - model change on 31ff67a
     - opt-in column formats of the pivot reciprocals in one pass in the model, alone and with 2 Dinv guard bits: format draws subset and model test only, RTL unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - n03_column_formats.rst
   * - s27
     - 38cd45c / 3b05c64
     - base at eight threads: placement, clock tree, first global route (stopped: 58 overflow at the matched-filter pin channel's east end)
     - -0.741 placed; -0.943 after the tree
     - -7.30; not read
     - +0.063 slow, +0.050 fast after the tree
     - 58
     - not run
     - channel rows 51 to 74% cell area
     - s27_channel.rst
   * - q12
     - 38cd45c / 3b05c64
     - 64QAM revision on s27's grid database: placement, clock tree, global route (0 overflow), stopped in detailed routing when the flow changed
     - -0.209 placed; -0.242 after the tree
     - -0.39; not read
     - +0.094 slow, +0.051 fast after the tree
     - 0
     - not run
     - channel rows 23 to 61%
     - s27_channel.rst
   * - s28
     - 38cd45c / 30b3011, 75d2a11
     - base with the pin-channel blockage and a third timing reweight: through the ECO; the touch-up of 75d2a11 stopped (FLW-0099, 3 clock pins at 0.143 to 0.144 ns against 0.140), that of 6003f5d ended in two passes; GDS; no sign-off (the machine ended)
     - +0.049 placed; +0.091 after the tree; -0.489 global route after repair; -0.002 routed; +0.119 after the ECO and the touch-up
     - 0; 0; -4.91; -0.002; 0
     - +0.087 / +0.052 after the touch-up
     - 0
     - 0 router violations, 0 antenna nets after the ECO
     - channel rows 14 to 33%
     - s27_channel.rst
   * - q13
     - 38cd45c / 75d2a11
     - 64QAM revision on s28's grid database: through the ECO, the touch-up of 6003f5d (one pass, a buffer on an SRAM output) and GDS; its sign-off ended with the machine before drc and rtl
     - -0.399 placed; -0.457 after the tree; -0.336 global route after repair; -0.031 routed; +0.001 after the ECO and the touch-up
     - -1.14; not read; -4.31; not read; 0
     - +0.018 / +0.038 after the touch-up
     - 0
     - 0 router violations, 0 antenna nets after the ECO
     -
     - s27_channel.rst
   * - s29
     - 38cd45c / 6003f5d, patch stage d27ff6c
     - base from a clean checkout on another machine, seven threads: to GDS, first sign-off FAIL on drc (2 markers), patch stage, SIGNOFF PASS jd-base; own checks fail (clock budget, utilization 50.77%, four-state RTL)
     - +0.049 placed; +0.091 after the tree; -0.002 routed; +0.119 after the ECO; sign-off +0.119
     - 0; 0; -0.002; 0; 0
     - +0.088 / +0.052 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 80,759 cells without buffers and ties, 7,090 registers
     - s29_rebuild.rst
   * - q14
     - 38cd45c / 6003f5d, patch stage d27ff6c
     - 64QAM revision on s29's grid database, beside s29: to GDS, patch stage, SIGNOFF PASS jd-qam64; own checks fail (clock budget, four-state RTL)
     - -0.399 placed; -0.457 after the tree; -0.031 routed; +0.001 after the ECO; sign-off +0.001
     - -1.14; not read; not read; 0; 0
     - +0.019 / +0.038 sign-off
     - 0
     - 0 router violations, 0 antenna nets, sign-off DRC 0
     - 85,381 cells without buffers and ties, 7,230 registers
     - s29_rebuild.rst
   * - s30
     - 38cd45c / 6003f5d, patch stage d27ff6c; sign-off on 373daa3
     - base again on another machine, seven threads, beside q15 and other work: to GDS, every stage figure and the routed picture equal to s29; sign-off with the new case slots: SIGNOFF PASS jd-base, own checks fail as in s29
     - +0.049 placed; +0.091 after the tree; -0.002 routed; +0.119 after the ECO
     - 0; 0; -0.002; 0
     - as s29
     - 0
     - as s29
     - as s29
     - s30_rebuild.rst
   * - q15
     - 38cd45c / 6003f5d, patch stage d27ff6c; sign-off on 373daa3
     - 64QAM revision on s30's grid database: to GDS, every stage figure and the routed picture equal to q14; sign-off with the new case slots: 26 checks passed, then ended before drc, mutants and rtl
     - -0.399 placed; -0.457 after the tree; -0.031 routed; +0.001 after the ECO
     - -1.14; not read; not read; 0
     - as q14
     - 0
     - as q14
     - as q14
     - s30_rebuild.rst

Release 1.0
-----------

Release 1.0 is commit d2e350c, tagged ``v1.0``. One ``make release RELEASE_THREADS=7
SIGNOFF_ARGS=--record`` on a clean checkout of it, from an empty build folder, gave runs s16
(``SIGNOFF PASS jd-base``) and q04 (``SIGNOFF PASS jd-qam64``); record ``s16_release.rst``.
