=================
Integration notes
=================

Bayreuth-JD is delivered to chip integration as one flat hard block (``jd_top``) on IHP SG13G2.
It has a 3:2 outline with its long edge to the south, ten SRAM macros inside, and two revisions,
``base`` (QPSK and 16QAM) and ``qam64`` (64QAM added). Both revisions have the same outline, the
same pin shapes and the same macro placement, so the chip can swap one for the other without
touching its floorplan.

The outline is frozen at 2,426.76 × 1,617.84 µm (3,926,109 µm²). The core is 2,406.24 × 1,595.16
µm with its lower left corner at (10.08, 11.34) µm. The ``qam64`` revision starts from the
``base`` grid database (outline, rows, pins, macros and supply grid) and is placed and routed
again on it; ``make check-pins`` and ``make check-macros`` compare its pins and macros with the
``base`` database and fail on any difference. The 64QAM enable is CONTROL[1] of the register
ring, and the ``qam64`` block reads REVISION 0x0002. With the enable clear it gives the same LLR
words as ``base`` on every run of the base's testbench (``runs/qam64_regression.rst``).


Views
=====

``make views VARIANT=<revision>`` builds the views below from the final database, after the flow,
its electrical touch-up and the patch stage (``flow/views.tcl``, and ``flow/views_sdc.tcl`` for the constraints).
Each timing model is written in a session with only its own corner loaded, and without the
block's assumed port driver. None of them is committed. The two scripts wrote all of them for
the three corners from the final databases of runs s25 (base) and q09 (64QAM revision) of
release 1.1 (``runs/s25_release.rst``). Release 1.0's models still held the sg13g2_buf_2
driver in every input arc, since OpenSTA's ``set_drive 0`` leaves a driving cell in place: read
on the base final database of release 1.0, the first input setup value at the fast corner fell
from 0.3987 to 0.3733 ns and the hold value rose from 0.3001 to 0.3254 ns once the script skipped
the SDC's ``set_driving_cell`` lines. Models written by later commits have no driver in them.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - file
     - note
   * - layout
     - ``build/<revision>/views/jd_top.gds``
     - the streamed GDS of the final stage
   * - abstract
     - ``build/<revision>/views/jd_top.lef``
     - pins, supply pins and obstructions
   * - timing model
     - ``build/<revision>/views/jd_top_<corner>.lib``
     - one file per corner, each written with only its own corner loaded
   * - netlist
     - ``build/<revision>/views/jd_top.v``
     - final netlist with scan, fill cells left out
   * - parasitics
     - ``build/<revision>/views/jd_top_<corner>.spef``
     - the final extraction with sign-off's capacitance factor of the corner (1.12 slow, 1.0
       typical, 0.88 fast)
   * - constraints
     - ``build/<revision>/views/jd_top_<mode>_<corner>.sdc``
     - one file per mode and corner, with the port budgets as plain figures (see Constraint
       files below)

``<revision>`` is ``base`` or ``qam64``, and ``<corner>`` is ``slow`` (slow_1p08V_125C),
``typical`` (typ_1p20V_25C) or ``fast`` (fast_1p32V_m40C).


Pins and routing
================

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - edge
     - pins
     - layer
     - pitch
   * - south
     - ``ce_`` link (51 pins) in the west part, ``llr_`` link (34 pins) in the east part, all
       in front of the macro-free corridor in the middle of the edge
     - Metal2
     - 4.8 µm
   * - west
     - ring (34), ``clk_jd`` and ``clk_ring``, ``rst_jd_n`` and ``rst_ring_n``, scan and test
       (18)
     - Metal3
     - 4.2 µm
   * - north, east
     - none
     -
     -

The pin order on each edge is the port order of the neighbours, bit 0 westmost on the south
edge and southmost on the west edge. It is given as a table in the interface specification,
and the flow places the pins from that table. The exact pin positions are in the LEF once the
floorplan is built.

Signals are routed on Metal1 to Metal5, and the supply grid uses Metal5 and TopMetal1. The chip
must route nothing over the block on Metal1 to TopMetal1. TopMetal2 over the block belongs to
the chip.


Power
=====

The block has one supply, VDD and VSS. Its supply pins are vertical TopMetal1 straps across the
whole core, 2.2 µm wide, with a VDD and VSS pair every 75.6 µm. The chip connects them from its
TopMetal2 grid with TopVia2 at the crossings.

* The chip's TopMetal2 grid must cross the block with horizontal straps of both nets, at most
  75.6 µm apart. The block's IR-drop analysis places its sources at those crossings.
* The block keeps its static IR drop within 3% of the supply on each net, counted from its
  TopMetal1 pins. The chip's own drop down to those pins adds to this, so the chip's budget
  must allow for the block's 3%.
* Feeding the block from one side only is not allowed. A strap fed from one end would drop
  about 1.7% by itself at the plan's power estimate.

The workload draws 115.69 mW at the typical corner in the signed-off base of run s25 and
115.86 mW in the 64QAM revision of run q09. Fed at the 672 crossings of each net, the static drop
on the worse net is 0.15% (1.82 mV) in the base and 0.15% (1.81 mV) in the revision.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - clock
     - functional mode
     - relation
   * - ``clk_jd``
     - 122.88 MHz (8.138 ns)
     - 96 times the chip rate
   * - ``clk_ring``
     - 20 MHz (50 ns)
     - asynchronous to ``clk_jd``, with no phase relation needed

In the shift mode both clocks run at 25 MHz (40 ns). The two clocks are never timed against
each other, so the chip needs no skew balancing between them. The clock insertion delay inside
the block is in the timing models.

The block's clock budget is 2.2 ns of insertion and 0.25 ns of register skew on ``clk_jd`` at
the slow corner, with the SRAM clocks 0.35 to 0.65 ns ahead of the register mean. The signed-off
base of run s25 has 1.842 to 2.136 ns of insertion (skew 0.294 ns, over the budget) and SRAM
advances of 0.488 to 0.567 ns at slow, and 0.834 to 1.005 ns at fast. The 64QAM revision of run
q09 has 1.740 to 2.451 ns (skew 0.711 ns), where one register,
``u_sequencer.mf0_write_data[17]``, arrives at 2.451 ns and the next at 1.988 ns, and SRAM
advances of 0.514 to 0.708 ns at slow, seven SRAM clock pins over the 0.65 ns of the budget. On
``clk_ring`` the base has 0.607 to 0.939 ns at slow (skew 0.332 ns, over the budget). The ECO
and the touch-up give a few registers a clock buffer of their own (clock trim and clock pin
slew); none is on a port path, and sign-off holds the registers on port paths within 300 ps of
the mean arrival from which the port budgets count. The chip uses the insertion delay of the
delivered timing models.

Metal fill and antennas
=======================

The block holds plain filler cells in its rows and no metal fill. Fill on Metal1 to TopMetal1
over the block is left to the chip's fill step. Every net inside the block, including the nets
at the SRAM pins, was checked with a strict copy of the kit's antenna deck on the GDS of the
signed-off revisions of runs s25 and q09 (no diode counted unless it joins the gate below the
metal in question): the base had 10 markers on two gates and the 64QAM revision none, none over
the ratio of 220 that the check allows.


Resets
======

``rst_jd_n`` and ``rst_ring_n`` are active low and may be asserted at any time, together or
alone. Release may also come at any time, because each reset is synchronised to its own clock
inside the block.

* Each reset must stay low for at least 200 ns, with both clocks running.
* While ``rst_jd_n`` is low, ``ce_ready`` and ``llr_valid`` are low.
* While ``rst_ring_n`` is low, the ring node forwards every ring word unchanged and answers
  none, so the rest of the ring keeps working.
* In ``test_mode`` the reset pins drive the block's resets directly, without the synchronisers.

What a reset of one domain alone does to the other is specified in the interface specification.


Port budgets
============

The budgets count from the mean clock arrival at the block's registers. The chip must balance
the clock of each neighbour's port registers to that arrival, using the latency in the timing
models, and meet the budgets below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - ports
     - the neighbour's part of the period
   * - ``ce_valid``, ``ce_first``, ``ce_data[47:0]`` in, ``ce_ready`` out
     - 3.3 ns for channel estimation's launch and wire, or wire and setup. The minimum is
       0 ns.
   * - ``llr_valid``, ``llr_data[31:0]`` out, ``llr_ready`` in
     - 3.7 ns for the HARQ soft buffer. The minimum is 0 ns.
   * - ``ring_`` ports
     - 20 ns on ``clk_ring``
   * - ``scan_in``, ``scan_out`` in the shift mode
     - 20 ns at 40 ns

The block is timed with an sg13g2_buf_2 driving each input and 10 fF on each output. A larger
load must be buffered by the chip.


Constraint files
================

The delivered SDC files are generated by ``flow/views_sdc.tcl`` from the block's own
constraints, ``flow/jd_func.sdc`` and ``flow/jd_shift.sdc``, and are never edited. Each file is
written in its own session on the revision's final database (``build/<revision>/patch/final.odb``)
with the extraction of its corner. Its first line names the generator and the source, and the
lines below give the revision, mode and corner. The files stand alone, so a timing tool needs
only the netlist, the SPEF and the kit's Liberty to read them:

* no ``source``, no procedure and no flow variable
* every timing exception keeps its written reason on the line above it
* the clocks are set propagated, since the port figures contain the block's own clock tree

.. list-table::
   :header-rows: 1
   :widths: 24 14 34 28

   * - file
     - mode
     - test pins
     - clocks and scan ports
   * - ``jd_top_func_<corner>.sdc``
     - functional
     - ``scan_en`` and ``test_mode`` are held at 0 by ``set_case_analysis``, so the clock
       gates are under their enables and the resets pass the synchronisers
     - ``clk_jd`` 8.138 ns and ``clk_ring`` 50 ns. The paths from ``scan_in`` and to
       ``scan_out`` are cut.
   * - ``jd_top_shift_<corner>.sdc``
     - scan shift
     - ``scan_en`` and ``test_mode`` are held at 1, so every clock gate is open and the reset
       pins drive the registers' resets directly
     - both clocks 40 ns. Chains 0 to 6 are timed on ``clk_jd`` and chain 7 on ``clk_ring``,
       with the 20 ns budget of every port.

In the flow, a port budget names a register near the mean clock arrival as its reference pin.
The delivered files give the same budget as a delay from the clock's edge at the block's clock
pin instead. An input delay is the budget plus that register's arrival, and an output delay is
the budget less it. A ``-max`` delay takes the late arrival and a ``-min`` delay the early one,
as the timer does with a reference pin. In the slow file of the base, for example, the ``ce_``
inputs have ``-max 5.408`` (3.3 ns after the late arrival of 2.108 ns) and ``-min 1.907``. The
arrivals contain the clock tree at the corner, so each corner has its own file. Each file lists
its reference registers, and the arrivals of the release 1.1 databases are:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - revision
     - corner
     - ``clk_jd`` early / late (ns)
     - ``clk_ring`` early / late (ns)
   * - base (s25)
     - slow
     - 1.907 / 2.108
     - 0.629 / 0.695
   * - base (s25)
     - typical
     - 1.246 / 1.377
     - 0.390 / 0.431
   * - base (s25)
     - fast
     - 0.865 / 0.956
     - 0.255 / 0.281
   * - qam64 (q09)
     - slow
     - 1.762 / 1.947
     - 0.644 / 0.712
   * - qam64 (q09)
     - typical
     - 1.159 / 1.281
     - 0.417 / 0.461
   * - qam64 (q09)
     - fast
     - 0.810 / 0.895
     - 0.284 / 0.314

The functional and shift files of one corner use the same registers and arrivals.

``make check-handoff-sdc VARIANT=<revision>`` reads every delivered file in a fresh OpenSTA
session with only the delivered netlist, SPEF and Liberty. It compares the worst setup and hold
slack of each port group (``ce_``, ``llr_``, ``ring_`` and ``scan_`` inputs to registers, and
registers to outputs of each) with those of the flow's own constraints on the final database
and the same SPEF. It fails when a group differs by more than 0.005 ns, when a group has no
path (apart from the scan ports in the functional mode, which must have none), when a file is
missing or when a session ends with an error. On the views of runs s25 and q09 it passed for all
twelve files, with a largest difference of 0.0005 ns, which is the rounding of the figures to
1 ps.


Scan and test
=============

The block has eight scan chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - length
   * - 0 to 6
     - ``clk_jd``
     - 976 or 977 flip-flops each in the base (s25), 996 in the 64QAM revision (q09)
   * - 7
     - ``clk_ring``
     - the ring node's flip-flops, 205 in the base and 208 in the 64QAM revision

Scan is stitched by placement, in order of location, so the lengths follow the final netlist of
each layout run (``build/<revision>/place/chains.txt``); ``make scan-shift`` shifts a pattern
through every chain of the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - pin
     - functional mode
     - test
   * - ``scan_en``
     - 0
     - 1 while shifting, 0 for capture. It also forces every clock gate open.
   * - ``test_mode``
     - 0
     - 1 in every test mode. It bypasses the reset synchronisers.

During shift both clocks must run, since chain 7 is on ``clk_ring``.


Register ring
=============

The block is one node of the register ring, with node address 0x0A (header bits 13 to 8). The
address is fixed in the hard block. The node delays every ring word by one ``clk_ring`` cycle.
The frame format and the registers are in the interface specification.


Open items
==========

The items below are known and not met. Each stands in ``signoff/pending`` with its reason, and
the sign-off command still runs and prints every check that they concern.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - figure and what it means for the chip
   * - clock skew
     - Register skew on ``clk_jd`` of 0.294 ns at slow (budget 0.25 ns) and 0.171 ns at fast
       (budget 0.15 ns) in the base of run s25, and 0.711 ns at slow and 0.354 ns at fast in the
       64QAM revision of run q09, where one register arrives at 2.451 ns (the next latest at
       1.988 ns) and seven SRAM clock pins lead by up to 0.708 ns (budget 0.65 ns); 0.332 ns on
       ``clk_ring`` in s25; after four attempts (``signoff/pending``). Timing sign-off uses the
       propagated clocks, so every slack that it reports includes the spread; the chip sees only
       the insertion delay of the timing models at the ports.
   * - timing margin
     - The base has the specification's margin (routed +0.139 ns before the ECO, sign-off setup
       +0.143 ns). The 64QAM revision signs off at +0.024 ns at slow, under the +0.10 ns of
       the margin, so a new layout of it can lose its verdict to the router's variation. No
       effect on the delivered views, whose timing is that of the signed-off database.
   * - start utilization
     - 50.44% in the base's final netlist and 52.04% at the start of the 64QAM revision, against
       53% plus or minus 0.5 points, on the frozen outline. No effect on the delivered views.
   * - mutant survivors
     - Six mutants of the RTL survive the sign-off mutant check of run s25 and seven that of q09
       (the check passes its bars). All but two are proved equivalent by ``make mutant-proofs``;
       one (``input_diagonal``) differs only in words marked not valid, and its proof at the
       outputs is undecided, and one inverts the reset term of the array's clock-gate enable and
       has neither a test nor a proof. No effect on the delivered views.
   * - cell count
     - 80,197 cells without buffers in the base (s25) against the plan's first estimate of
       31,500; the size limit of the specification is met. No effect on the delivered views.
