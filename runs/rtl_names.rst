RTL check: register names between the readers and synthesis
============================================================

On s10 the sign-off check against the RTL failed while the check against the synthesised netlist
passed: 32 next states of ``u_sequencer.pending`` differed, 1,673 registers and six inputs of
``u_mf1`` (``A_DIN[13:15]``, ``A_DIN[29:31]``) found no partner. We traced it to names, not to
logic.

Cause
-----

- Synthesis purged wires before the registers were named (``opt -purge``) and again after ABC.
  In a purge Yosys names each net after the alphabetically first wire joined to it, so the
  flip-flops took the names of aliases in the parent or top level: ``u_mac_array.buffer`` for
  ``entry[N].word``, ``u_mac_array.accumulator_re`` for ``lane[l].u_lane.acc_re``,
  ``bank_write_data`` for ``u_sequencer.bank_write_data``. In the RTL these aliases are wires,
  so the registers were unmatched. About half of the flip-flops had an output net that differed
  from their instance name.
- read_verilog turned the 28 unpacked register arrays (27 in ``jd_sequencer.v``,
  ``scale_pipe`` in ``jd_mac_array.v``) into registers such as ``record_column[7]`` (stage 7,
  four bits), while synthesis packed them into eight-bit memory words under names such as
  ``record_column[1][0]``. The same name held other bits on each side, and ``pending``, which
  reads ``record_column`` and ``record_row``, differed.
- After the arrays were packed, read_verilog wrote the bank of lane ``l`` to no element when
  ``record_column[7][1:0] + l[1:0]`` overflowed, where slang, Verilator and the old arrays wrap
  it. A four-line case (``x[a + b] = d`` with ``a = 3``, ``b = 1``) shows the same in Yosys
  0.69.

Fix
---

- RTL: the arrays are packed (``reg [RECORD_STAGES:1][3:0] record_column;``), so every index
  expression stays as it was. The lane's bank is summed into a two-bit variable before it is
  used as an index.
- ``flow/synth.tcl``: plain ``opt`` before the naming step, and the flip-flop outputs are
  marked keep after ``rename``, so the final purge leaves the register's own name on its
  output net. Flip-flops are also marked keep after ``proc``, so that registers with the same
  next state are not merged and every RTL register has a partner.
- ``signoff/jd.toml``: the configuration registers of the snapshot crossing now carry their
  own names (``u_ring.config_enable_reg`` and so on).

The bench runs are identical to those of the RTL before the change, apart from paths and run
times.

Checks
------

The check was run with ``--only rtl`` on floorplan databases. Their scan flip-flops have
floating ``SCE`` and ``SCD`` pins until placement stitches the chains, and with those
pins floating nearly every next state differs. This happens even for the unchanged s10
netlist (5,883 of 5,949). For these runs a scratch script connected ``SCE`` to ``scan_en``
and ``SCD`` to ``scan_in[0]``, as placement does.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers differing
     - without partner (RTL / netlist)
     - macro inputs
     - result
   * - s10 final layout, main
     - 1,705 of 6,400
     - 125 / 30
     - 6 differ
     - fail
   * - new names, packed arrays, registers merged
     - 124 (``bank_address``, ``bank_write_data``)
     - 1 / 1
     - pass
     - fail
   * - the same, no merging
     - 123 (the same registers)
     - 0 / 0
     - pass
     - fail
   * - with the two-bit bank index, registers merged
     - 0 (737 of 21,564 points on random runs)
     - 0 / 0
     - pass
     - pass
   * - with the two-bit bank index, no merging (committed flow)
     - 0 (772 of 21,737 points on random runs)
     - 0 / 0
     - pass
     - pass

Synthesis with all changes gave 6,537 flip-flops (6,428 before) and 991,562 um² of cells
without buffers (992,047 on s10). With merging allowed it gave 997,221 um², so the
difference lies within the spread of ABC between runs.

On a placed layout
------------------

A clean clone of commit 2d467e0 was placed with CI's settings (``make place
TIMING_DRIVEN=0 SETUP_REPAIR=0``, 4 threads; scan chains stitched, port buffers and
repair_design's buffers in place), and the logic checks were run on that database with a copy of
``signoff/jd.toml`` whose ``odb`` names the placed database:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  rtl          7 of 7 items passed, 1186 s

Synthesis of that clone: 76,564 cells without buffers, 6,537 flip-flops. Not checked: timing,
and the logic checks on a routed layout after the clock tree and the ECO.
