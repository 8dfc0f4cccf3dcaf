Trial synthesis at four and three lanes
=======================================

We synthesised the full RTL at commit 33aa29c with ``flow/synth.tcl`` (Yosys, IHP slow
Liberty, Booth multipliers, Kogge-Stone carry chains, ABC mapped for delay), once as it
stands and once with ``-G LANES=3`` added to ``read_slang``. Buffers are the ones that ABC
and ``insbuf`` add, which the floorplan stage removes before placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells without buffers
     - flip-flops
     - cell area without buffers
     - engine cycles at K = 16
     - slot cycles at K = 16
   * - 4
     - 77,923
     - 6,147
     - 0.982 mm²
     - 60,383
     - 62,560 (bench, ``test=workload``)
   * - 3
     - 65,672
     - 5,721
     - 0.850 mm²
     - 80,871
     - about 82,340 (engine figure plus load, bias latency and drain)

The slot budget is 82,944 cycles and we want 10% margin (74,650). Three lanes meet the
budget by 600 cycles and miss the margin, so LANES stays at 4.

The count is far off the planned 31,500 cells. The engine alone is about 50,000 cells at
four lanes: each lane is 7,200 cells (3,300 of them its three 16 x 16 multipliers), the
array's vector buffer, operand selection and scaling multiplier are 13,600, and the
sequencer 8,500. The bias stage, reciprocal square root and demapper add 11,700, and the
LLR output queue, loader and ring the rest. The planned size is corrected from this count.
The locked planned size for the sign-off size check is 63,000 cells, so the synthesised
netlist (77,923, limit 94,500) passes that check.

The floorplan therefore grows. With the utilization definition of the specification, 53%
for the final revision (base logic times 1.08) and 0.393 mm² of halo, the core needs
about 0.982 x 1.08 / 0.53 + 1.081 + 0.393 = 3.47 mm², against 2.68 mm² planned.
