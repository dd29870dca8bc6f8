Brixham-HPF runs
================

Each row is one run of the flow on the full design, with the number of lanes in force. Slack is setup at the slow corner in
``func`` with ideal clocks, and hold at the fast corner before any hold repair. Area is the standard-cell
area of the placed design, buffers and ties included. No run has reached detailed routing, so there is no
DRC count yet.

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
