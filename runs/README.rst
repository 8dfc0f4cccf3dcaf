Runs
====

One row for each run that decided something. Times are wall-clock on 8 threads. WNS and TNS
are at the slow corner (1.08 V, 125 C) with 5% derate and 0.25 ns setup uncertainty, ideal
clocks and placement parasitics.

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
