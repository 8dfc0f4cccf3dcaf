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
