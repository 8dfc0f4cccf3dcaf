Whole sign-off run on the routed GDS of s05
===========================================

``signoff run signoff/jd.toml -D variant=s05 -j 6 --record`` on the routed GDS of run s05
(frozen RTL bc1b682, flow of 09dadf4), with the configuration of commit 88afc7b, both modes
(func, shift) and the slow, typical and fast corners. The run took 5,468 s; DRC was the
longest check (about 1,300 s). Its figures are those below; ``runs/signoff.csv`` holds only the rows of the
present revisions, ``jd-base`` and ``jd-qam64``, since s05's layout is not one that the flow builds now.

Verdict: SIGNOFF FAIL, 24 checks passed; failed equiv, rtl and crossings; open slack and
electrical.

.. code-block:: text

   PASS lock, design, bench, size, structure, placement, antenna, coverage, parasitics,
        corners, grid, macros, constrained, clocks, exceptions, sdc, power, routing, lvs, ir,
        gatesim, mutants, drc, goals
   FAIL crossings   90 crossings with no [[crossing]] entry
   FAIL equiv       8 scan outputs and 6,347 registers differ from the synthesised netlist
   FAIL rtl         9 outputs, 5,713 of 5,913 registers and 6 SRAM inputs differ from the RTL
   OPEN slack       setup -1.2568 ns func slow (1,142 of 13,318 endpoints, TNS -354.1 ns)
   OPEN electrical  slew and capacitance at the matched-filter SRAM pins
   N/A  frozen, rebuilt, levels, faults, record

Timing, worst slack per mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode / corner
     - setup
     - hold
   * - func / slow_1p08V_125C
     - -1.257 (TNS -354.1)
     - +0.177
   * - func / typ_1p20V_25C
     - +1.926
     - +0.083
   * - func / fast_1p32V_m40C
     - +2.760
     - +0.007
   * - shift / slow_1p08V_125C
     - +1.634
     - +0.177
   * - shift / typ_1p20V_25C
     - +4.278
     - +0.083
   * - shift / fast_1p32V_m40C
     - +5.761
     - +0.007

Recovery, removal, output and pulse-width checks pass in both modes at every corner.

Layout: DRC 0 markers over 862 KLayout rules (the SRAMs are black boxes; density was not
checked), LVS clean (231,251 instances, 103,655 nets, 143 ports, 0 opens, 0 shorts), routing 0
violations over 5,772,715 um of wire and 702,647 vias, antenna 0 nets. Power on the workload
94.78 mW at the typical corner (clock 26.1, sequential 32.5, combinational 23.7, macros 12.4,
leakage 0.02 mW). IR drop 0.142% on VSS and 0.135% on VDD, fed over every TopMetal1 pin.
Gate-level simulation passed every bench run on the synthesised and the final netlist from
three random start states and all ones.

Electrical misses at the slow corner: 31 pins over the slew limit (worst
``u_mf1.u_macro/B_DIN[0]`` 3.41 ns against 0.595) and 22 over the capacitance limit (worst
``u_mf1.u_macro/B_DOUT[0]`` 321.7 fF against 64).

Configuration fixes after this run
----------------------------------

- crossings: the two handshakes' request and acknowledge levels (synchroniser), the snapshot
  and status words (qualified) and the two resets in functional mode are listed in
  ``signoff/jd.toml``. ``--only crossings`` on s05 then passed, 7 of 7 items.
- equiv: scan is declared as inserted at layout (``[[inserted]]``, scan_en held low, scan
  ports not compared). ``--only equiv`` on s05 then passed, 6 of 6 items.
- rtl: with the same declaration, ``--only rtl`` on s05 against the RTL of commit eeaca08
  still fails (1,260 s): 2,349 of 6,339 register next states and 6 inputs of ``u_mf1``
  (``A_DIN[13:15]``, ``A_DIN[29:31]``) are not matched, 154 RTL registers and 43 netlist
  registers have no partner (among them lane ``shift_1``/``shift_2`` bits, ``record_column``
  bits and ``p_stream_pattern``). The cause is not analysed yet; it stands in
  ``signoff/pending``.
- ir: the chip's TopMetal2 landing points are now the sources (``signoff/jd.sources.toml``,
  672 points a net). ``--only power,ir`` on s05 then read 0.143% on VSS (1.72 mV at
  ``clkbuf_6_40__f_clk_jd_regs``) and 0.137% on VDD (1.65 mV), within the 3% of the
  specification (1,420 s).
