Run q11: the 64QAM formats of E = 10
=====================================

Commits 9b2e212 and 833d415 give a 64QAM slot at E = 10 (enable set and a code 10 or 11 among
its K) the formats F = 7, P = 3 and J = 0 in the 64QAM revision (64QAM note, Q10; design review,
row M12). The base's RTL is that of 5ec0761 and its layout stays run s26. This record gives the
checks of the change, then the revision's layout (q11) and its sign-off.

Checks of the change
--------------------

All on the machine of the usual kind (15 cores, 47 GiB), beside the layout run below.

.. list-table::
   :header-rows: 1

   * - check
     - commit
     - result
   * - ``make qam64-bench`` (in a copy with the same patches, ``-j 8``)
     - 833d415
     - ``bench`` 16 of 16 items, ``bench_slot_cycles`` 62,560 (58 s)
   * - the same bench on three copies of the RTL, one fault each
     - 833d415
     - each fails one run: the formats without the enable (``fine`` set by the codes and E alone)
       fails ``slot_length`` on case ``edge`` slot 11, a base slot at E = 10 with codes 10 and
       11; the codes' search over all 16 codes instead of K fails ``qam64`` on case ``qam64``
       slot 6; the clamp's flag left out fails ``qam64`` on the EVENTS read after slot 5
   * - ``make qam64-model-test`` (``JD_MODEL_JOBS=3``)
     - 833d415
     - 1,992 passed, 12 failed (5 in the random slots 301, 303 and 305, 7 in the format
       draws), exit status 1
   * - the same with ``--fault no-fine-formats``
     - 833d415
     - 1,975 passed, 29 failed: the check of the formats, the word comparison of ``qam64``, 6 in the random slots 301 and 305, and 21 in the format draws (17 slots against the reuse variant, 4 against the exact solution only)
   * - ``make seq-equiv`` (the MAC lane cut, the sequencer proved with the rest, enable tied
       to 0)
     - 833d415
     - PASS in 263 s, 10,579 of 10,579 equivalences
   * - ``scripts/seq_equiv.sh`` on a copy whose sequencer takes the formats without the enable
     - 9b2e212 and 833d415
     - fails: 10 of 10,579 equivalences unproven (``u_sequencer.pivot_exponent``, ``coupling_offset``, ``product_offset``, ``saturation_event`` and ``u_bias_sinr.slot_exponent``), 238 s on 9b2e212 and 235 s on 833d415
   * - ``make regression-compare COMPARE_JOBS=3`` (the base's 11 runs on both revisions, enable
       clear)
     - 833d415
     - PASS, 11 of 11 runs, 71,418 words equal, 325 s
   * - ``make qam64-format-sweep`` (``JD_MODEL_JOBS=3``)
     - b052768
     - table in the 64QAM note, Q10

Format draws (``make qam64-model-test``), 400 random 64QAM slots, model against the exact
solution:

.. code-block:: text

   format draws random_qam64_cases(200, 4242), random_qam64_cases(200, 9191): 400 slots, every code 10 or 11 64QAM with the enable set
      E slots  worst_x_dB  median_x_dB  worst_formats_dB  missed  formats  reuse  both  neither
      8   127       -28.6        -44.0             -28.6       3        0      2     0        1
      9    73       -26.0        -46.0             -33.7       3        0      3     0        0
     10   200       -23.6        -50.1             -31.2      37        2     31     1        3
     slots that miss against the exact solution: 43 of 400; against the reuse variant (the formats): 3, of which 0 meet the limits against the exact solution

With ``--fault no-fine-formats`` (the formats of the numerics section in these slots too):

.. code-block:: text

   format draws random_qam64_cases(200, 4242), random_qam64_cases(200, 9191): 400 slots, every code 10 or 11 64QAM with the enable set
      E slots  worst_x_dB  median_x_dB  worst_formats_dB  missed  formats  reuse  both  neither
      8   127       -28.6        -44.0             -28.6       3        0      2     0        1
      9    73       -26.0        -46.0             -33.7       3        0      3     0        0
     10   200       -22.6        -44.1             -24.0      40        5     20    12        3
     slots that miss against the exact solution: 46 of 400; against the reuse variant (the formats): 17, of which 0 meet the limits against the exact solution
