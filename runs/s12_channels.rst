Run s12: logic taken out of the closed pin channels
===================================================

Run s12 was ``make signoff VARIANT=base THREADS=10 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 322bf0b (the RTL of s10). Against s10 it changed one step: after global
placement, the cells in a pin channel closed at the core edge that have no pin on the
channel's two macros were unplaced and placed again by ``global_placement -incremental`` with
the channel blocked. The aim was the detour of s10, where an xnor of ``u_rsqrt`` deep in the
east channel had its net routed round ``u_llr0``. The run was stopped by hand in its first global
route.

The step took 1,908 cells out (500 in the west channel, 1,408 in the east one) and kept 1,016
cells on the macro pins, in 164 s. On the s10 global placement the same step, tried beforehand,
left 2 cells without a macro pin deep in the east channel.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
   * - synthesis (77,331 cells without buffers, as s10)
     - 203
     -
     -
     -
   * - placement: global 577, channels 164, repair_design 1,281, setup repair 3,002
     - 5,287
     - -0.750 (s10: -0.326)
     - -154.3 (s10: -1.0)
     - -0.608 / -0.251
   * - clock tree and repair
     - 2,453
     - -1.020 (s10: -0.410)
     - -384.6 (s10: -1.0)
     - +0.113 / +0.050
   * - global route
     - stopped after 545 s of pin access and over 45 extra iterations of the first global route
     -
     -
     -

Before setup repair the legal placement read -3.375 ns over 1,821 endpoints, where s10 read
-1.412 ns over 1,457. The worst paths after repair run from ``u_sequencer.record_dest`` to
``u_rsqrt.stage1_square`` (-0.75 ns, about 30 gate levels with X1 and X2 gates on wires of
50 to 80 fF). ``u_rsqrt`` moved from x 1,561 to 2,384 µm and y 260 to 676 µm (10th to 90th
percentile of its cells in s10) to x 1,343 to 2,048 µm and y 279 to 498 µm, to the mouth of the
east channel and further from the sequencer. Incremental placement in this OpenROAD version
places the unplaced cells first and then unlocks every cell and runs the whole Nesterov
placement again without the timing weights (GPL-0133), so the step spread the whole die anew.
A variant that held every other cell fixed during the incremental run gave -11.6 ns after
repair_design on the s10 global placement: the cells found no room near their nets.

The tree stage (the one of s11, first run in a whole chain here) gave 2.085 ns latest register
arrival, 0.372 ns register skew and 0.51 to 0.56 ns SRAM clock advance at the slow corner
(budget 2.2, 0.25 and 0.35 to 0.65). Setup repair after the tree could not recover the
placement's loss.

The step was taken out of the flow again (commit aa632b7). The LLR pair's channel now has no
rows, as in s05 and s08b, whose LLR pins had no electrical miss, and the matched-filter pair
keeps its channel rows.
