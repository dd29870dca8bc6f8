Brixham-HPF runs
================

Each row is one run of the flow on the full design. For a run that ends at the trial global route, slack is
setup at the slow corner in ``func`` with ideal clocks, and hold at the fast corner before any hold repair. For
a run that reaches sign-off, slack is sign-off's own, the worst over both modes with extracted parasitics and a
built tree, and DRC counts the kit's deck markers in the GDS. Area is the standard-cell area of the placed
design in um2, buffers and ties included, derived from the utilization (in brackets), which counts the SRAMs
too. A run whose stage did not produce a figure says so.

.. list-table::
   :header-rows: 1
   :widths: 24 14 9 8 8 9 8 14

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 32 lanes, first placement (:doc:`pocket_fences`)
     - trial global route
     - -0.056
     - -0.487
     - -0.276
     - 1,882
     - not run
     - 958,900 (53.0%)
   * - 32 lanes, pocket fences (:doc:`pocket_fences`)
     - trial global route
     - 0.005
     - 0.000
     - -0.241
     - 0
     - not run
     - 995,500 (53.9%)
   * - 16 lanes, pocket fences (:doc:`lanes`)
     - trial global route
     - -0.031
     - -0.225
     - -0.244
     - 0
     - not run
     - 884,300 (53.6%)
   * - 16 lanes, density 0.60, first full pass (:doc:`first_full_pass`)
     - sign-off
     - -0.260
     - -1.445
     - -0.023
     - 0
     - 0
     - 964,863 (55.7%)
   * - frozen RTL, clean checkout, fences (:doc:`capture_placement`)
     - global placement, GPL-0305
     - none
     - none
     - none
     - none
     - not run
     - none
   * - frozen RTL, capture banks by script, one free gap row (:doc:`capture_placement`)
     - global route, stopped on overflow
     - -0.383 after the tree
     - -7.060
     - -0.257
     - 1,456
     - not run
     - not read
   * - frozen RTL, capture banks by script, six free gap rows (:doc:`capture_placement`)
     - global route, stopped before detailed routing
     - -0.021 after the tree
     - -0.034
     - -0.228 on routed wires
     - 40
     - not run
     - not read
   * - frozen RTL, flow at freeze, clean checkout of 5b8a426 (:doc:`baseline`)
     - global route, stopped after 41 minutes of incremental routing
     - +0.016 at placement
     - 0.000
     - -0.228 on routed wires
     - 40
     - not run
     - not read (53.0%)
   * - scripted clock tree, shared ties, clean checkout of 798dea2 (:doc:`tree_first_route`)
     - sign-off
     - -0.149
     - -0.437
     - +0.032
     - 0
     - 0
     - 877,901 (53.4%)
   * - closure stages, clean checkout of b529a53 (:doc:`closure_stages`)
     - sign-off
     - +0.177
     - 0.000
     - +0.048
     - 0
     - 0
     - 919,020
   * - release layout, clean checkout of 8b23ab0 (:doc:`release_layout`)
     - sign-off
     - +0.347
     - 0.000
     - +0.036
     - 0
     - 0
     - 953,823 (55.4%)
   * - release 1.0, corrected ECO, clean clone of 62cf8e3 (:doc:`release_1_0`, :doc:`eco_estimates`)
     - sign-off, SIGNOFF PASS
     - +0.321
     - 0.000
     - +0.051
     - 0
     - 0
     - 948,519 (55.3%)
   * - release 1.1, clean clone of e8acc66 (:doc:`release_1_1`)
     - sign-off, SIGNOFF PASS
     - +0.321
     - 0.000
     - +0.051
     - 0
     - 0
     - 948,519 (55.3%)
   * - chip-level trial of the abstract (:doc:`chip_trial`)
     - chip detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - not run (0 router violations)
     - not measured
   * - release 1.2, first attempt: gated ingest and power-sized tree, clean clone of 0123cb3 (:doc:`power_recovery`)
     - global route, stopped
     - -0.528 before repair
     - not read
     - +0.061 before repair
     - 3, then 10
     - not run
     - not read
   * - release 1.2, second attempt: tree for the gated ingest, clean clone of 13a40a0 (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL (electrical, clock tree)
     - +0.183
     - 0.000
     - +0.053
     - 0
     - 0
     - 852,875 (52.8%)
   * - second attempt's tree with the long clock nets at double width, from its placement (:doc:`power_recovery`)
     - detailed route
     - +0.020 at global route
     - 0.000
     - +0.056 at global route
     - 0
     - not run (0 router violations)
     - not read
   * - the same with repeaters past 600 um on nets with several loads (:doc:`power_recovery`)
     - detailed route
     - +0.045 at global route
     - 0.000
     - +0.060 at global route
     - 0
     - not run (0 router violations)
     - not read
   * - release 1.2, third attempt: wide clock nets, balancing on the routed tree, clean clone of f4a7de0 with the
       ECO and antenna commits pulled in (:doc:`power_recovery`)
     - closure ECO, stopped (DRT-0206 on 38 wide clock nets)
     - +0.312 extracted, before the ECO
     - 0.000
     - -0.114 extracted, before the ECO
     - 0
     - not run
     - not read
   * - release 1.2, fourth attempt: diodes on the wide clock nets, the rule off after routing, clean clone of
       a7bf2ce, antenna stage and later run again at c572039 (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL (rebuilt, goals, record); clock tree over its insertion and skew targets
     - +0.261
     - 0.000
     - +0.049
     - 0
     - 0
     - 860,994 (53.0%)
   * - fifth run: the fourth layout's antenna database, ECO onward at 8a06792 (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL (rebuilt, goals, record); clock tree over its insertion and skew targets
     - +0.251
     - 0.000
     - +0.032
     - 0
     - 0
     - 860,572 (53.0%)
   * - sixth attempt, ECO trials: six variants of balancing by sizing, each the closure ECO on the fourth
       layout's antenna database in a clone of c00224b (:doc:`power_recovery`)
     - closure ECO, one to three rounds each; the latest register at 1.99 to 2.07 ns routed
     - +0.192 to +0.221 extracted
     - 0.000
     - +0.022 to +0.054 extracted
     - 0
     - not run
     - not read
   * - sixth attempt: clock wires at the extracted figures, the fourth layout's placement, tree onward at
       545c186, ECO onward again at 7e9f8e7 (:doc:`power_recovery`)
     - closure ECO round 2, stopped (a Metal5 minimum-area violation on clknet_1086 after the router's second
       try, two antenna nets); clock 1.767 to 2.001 ns
     - +0.206 extracted
     - 0.000
     - +0.053 extracted
     - 0
     - not run
     - not read
   * - release 1.2, seventh attempt: clock wires estimated by class, clean clone of 561d48a
       (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL (rebuilt only, views of release 1.1); ``check-clock-skew`` over the 150 ps clock
       slew target at typical on two pins (152.4 ps); core clock 1.731 to 1.978 ns at slow, 63.11 mW
     - +0.164
     - 0.000
     - +0.055
     - 0
     - 0
     - 863,595 (53.1%)
   * - seventh attempt's placement, the slow clock nets split beside their drivers, tree onward in a clone of
       18cc885 (:doc:`power_recovery`)
     - antenna repair, stopped (a clock gate's output at 156 ps at typical into two buffers)
     - +0.260 extracted
     - 0.000
     - +0.025 extracted
     - 0
     - not run
     - not read
   * - eighth layout: the seventh attempt's placement, a slow clock net on a gate split below its driver, tree
       onward in a clone of 18cc885 with 44ba4be's flow (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL (electrical: clkbuf_1242 drives nine loads; rebuilt; record); own checks pass, core
       clock 1.702 to 1.961 ns at slow, worst clock slew 127.9 ps at typical, 62.96 mW
     - +0.191
     - 0.000
     - +0.050
     - 0
     - 0
     - 863,279 (53.1%)
   * - ninth layout: the seventh attempt's placement, a split below its driver also on a full net, tree onward
       in a clone of 44ba4be with 1e86463's flow (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL (routing, lvs, parasitics: clknet_668 left open by the closure ECO's router;
       rebuilt; record); core clock 1.697 to 1.946 ns at slow on the ECO's extraction, 62.94 mW
     - +0.109
     - 0.000
     - +0.050
     - 0
     - 0
     - 863,233 (53.1%)
   * - tenth layout: the ninth layout's antenna database through the ECO with its connectivity check, in a
       clone of a3287b3 (:doc:`power_recovery`)
     - sign-off, SIGNOFF FAIL only on rebuilt and record (release 1.1's views and figures); own checks pass,
       core clock 1.697 to 1.946 ns at slow, worst clock slew 136.8 ps at typical, 62.94 mW; its views committed
       in 5e0ecf4
     - +0.109
     - 0.000
     - +0.050
     - 0
     - 0
     - 863,212 (53.1%)
   * - release 1.2, clean clone of 5e0ecf4 (:doc:`release_1_2`)
     - sign-off, SIGNOFF PASS at 62.94 mW; own checks pass
     - +0.109
     - 0.000
     - +0.050
     - 0
     - 0
     - 863,212 (53.1%)
   * - SAT_COUNT ECO on the release 1.2 build, first complete trial: leaves on the nearest branches, one of them
       below the weight table's clock gate, every clock net routed again (:doc:`eco_sat_count`)
     - ECO route on its own extraction; equivalence found 16 new registers differing and the gate-level runs
       read wrong counts; latest clock register 1.970 ns
     - +0.130
     - 0.000
     - +0.050
     - not run
     - not run
     - not measured
   * - SAT_COUNT ECO trial with a branch on clknet_1227, new nets estimated over the extraction
       (:doc:`eco_sat_count`)
     - ECO route on its own extraction; new flops at 1.988 ns against 1.820 ns estimated, skew 0.280 ns
     - +0.089
     - 0.000
     - +0.049
     - not run
     - not run
     - not measured
   * - SAT_COUNT ECO trial with the branch on clknet_1290, in the main checkout at 3d1d251
       (:doc:`eco_sat_count`)
     - sign-off of hpf_sat_count: 27 passed, power and IR not run (workload named the base run), views not yet
       committed; with both fixed 63.14 mW, IR and rebuilt pass; own checks and chip trial pass
     - +0.098
     - 0.000
     - +0.047
     - not reported by the incremental route
     - 0
     - 868,330 (53.2%)
   * - release 1.3 build, clean clone of 3d1d251: release 1.2 rebuilt and the SAT_COUNT ECO on it
       (:doc:`eco_sat_count`)
     - sign-off, SIGNOFF PASS on hpf (62.94 mW) and on hpf_sat_count (63.14 mW, 686 cells added, none moved);
       own checks pass on both layouts
     - +0.098
     - 0.000
     - +0.047
     - 0
     - 0
     - 868,330 (53.2%)
   * - release 1.3, ``signoff run --release`` on both configurations at b59f848 on the release build
       (:doc:`eco_sat_count`)
     - release sign-off, SIGNOFF PASS on hpf (31 passed) and hpf_sat_count (32 passed), record and rebuilt
       included
     - +0.098
     - 0.000
     - +0.047
     - 0
     - 0
     - 868,330 (53.2%)
