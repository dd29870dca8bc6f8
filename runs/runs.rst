Brixham-HPF runs
================

Each row is one run of the flow on the full design, with the number of lanes in force. For a run that ends
at the trial global route, slack is setup at the slow corner in ``func`` with ideal clocks, and hold at the
fast corner before any hold repair. For a run that reaches sign-off, slack is sign-off's own, the worst over
both modes with extracted parasitics and a built tree, and DRC counts the kit's deck markers in the GDS.
Utilization is that of the placed design, buffers and ties included.

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 9 9 10 8 12

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
   * - 32 lanes, first placement (:doc:`pocket_fences`)
     - trial global route
     - -0.056
     - -0.487
     - -0.276
     - 1,882
     - not run
     - 53.0%
   * - 32 lanes, pocket fences (:doc:`pocket_fences`)
     - trial global route
     - 0.005
     - 0.000
     - -0.241
     - 0
     - not run
     - 53.9%
   * - 16 lanes, pocket fences
     - trial global route
     - -0.031
     - -0.225
     - -0.244
     - 0
     - not run
     - 53.6%
   * - 16 lanes, density 0.60, first full pass (:doc:`first_full_pass`)
     - sign-off
     - -0.260
     - -1.445
     - -0.023
     - 0
     - 0
     - 55.7%
