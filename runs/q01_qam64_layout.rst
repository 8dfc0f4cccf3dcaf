Run q01: first layout of the 64QAM revision
===========================================

Run q01 took the revision from a clean checkout of commit cda5a0b: ``make qam64-src``, then
``make route VARIANT=qam64 THREADS=4``. The revision's RTL is the patch of 251d0f6 on the base
RTL of 4e398b6, and the flow is the one of s12, with the channel step that commit aa632b7 took
out again. It ran beside other runs.

Synthesis gave 84,306 cells without buffers and 6,567 flip-flops (base of the same RTL and
flow: 77,331 and 6,428), 1,068,723 um² of cells without buffers. The start stage read the
base's grid database (``eco/qam64_start.tcl``, 95 s). On the revision's database after the
clock tree:

.. code-block:: text

   check_pins: PASS, 0 failed ... 143 pins against 143 of build/base/pdn/jd_top.odb,
               identical shapes and positions
   check_macros_frozen: PASS, 10 macros ... with the names, masters, origins, orientations and
               status of build/base/pdn/jd_top.odb
   check_utilization: PASS, netlist 51.54% against at most 53.00% ... on build/qam64/pdn/jd_top.odb

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
   * - synthesis
     - 309
     -
     -
     -
   * - placement (global 896, channels 149, repair_design 773, setup repair 1,539)
     - 3,617
     - -1.281
     - -30.3
     - -0.609 / -0.252
   * - clock tree and repair
     - 1,841
     - -1.095
     - -52.3
     - +0.148 / +0.051

Every worst path lies inside the demapper, from ``u_demapper.low[*]`` to
``u_demapper.metric_amplitude[*]``: about 45 gate levels after a clock arrival of 2.38 ns,
through the 64QAM metrics that the patch writes as serial sums of the same two operands
(``low + high + (low <<< 1) + (high <<< 1) - threshold_3`` and the like). The base meets
these paths. The paths beyond the demapper start at +1.25 ns. The cure is in the revision's
RTL: one sum of ``low`` and ``high`` and its multiples by shifts, without a new stage.

The global route ran into extra iterations against overflow, as in s12 with the same channel
step, and the run was stopped by hand while they went on, to give its cores to s13. The congestion by the ``llr_`` pins was not recorded.
