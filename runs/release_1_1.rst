Release 1.1
===========

Release 1.1 is commit e8acc66. It keeps the layout of release 1.0 and changes the hand-off views and their
checks: boundary constraints for each mode and corner that source no file, antenna figures on every pin of
the abstract, and a chip-level routing trial of the abstract (:doc:`chip_trial`). No RTL, no constraint that
sign-off reads and no flow stage up to build/flow/final.odb changed. The views in views/ were written by
``make handoff`` on the release 1.0 layout and committed in e8acc66 before the release build.

The release build was one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of e8acc66 outside the
project's workspace, on 8 threads, with nothing pulled into the clone while it ran. It gave ``SIGNOFF PASS hpf``
and every own check passed. This record follows in the next commit, which changes only the README and runs/.

Stages
------

Every stage gave the figures of release 1.0 (:doc:`release_1_0`), as expected with unchanged inputs and a flow
that repeats exactly at 8 threads. runs/signoff.csv as recorded by this run is identical to release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - time
     - result
   * - placement
     - 257 s
     - setup +0.130 ns at slow
   * - global route
     - 224 s
     - 0 overflow
   * - detailed route
     - 907 s
     - 0 router violations, 27 antenna pins before the repair
   * - antenna repair
     - 732 s
     - 0 antenna nets
   * - closure ECO
     - 1,341 s
     - one round; setup +0.320 and hold +0.052 ns on its own extraction, 0 misses

Sign-off
--------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  power        4 of 4 items passed, 285 s
   PASS  drc          3 of 3 items passed, 1802 s
   SIGNOFF PASS hpf: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check is not applicable in a clone outside the project's workspace, and the record check because the
run recorded. The seven rebuilt views (the abstract, both timing models and the four boundary constraint files)
equal the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.321 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.051 ns (fast)
   * - clock skew, latency, slew (sign-off)
     - 0.234 ns, 1.788 ns, 121.6 ps
   * - port skew (sign-off)
     - 0.114 ns
   * - DRC, LVS, equivalence, rtl, gate-level benches
     - 0 markers, pass, pass, pass, 24 of 24
   * - IR drop, power
     - 0.60% (7.2 mV), 80.1 mW
   * - placed cells, cell area, utilization
     - 50,108, 948,519 um2, 55.3%

The own checks all passed: four-state reset, scan shift of 7,252 flops in 17 chains, image-bus latency, the
clock trees in both modes at three corners (``core_clk`` 1.752 to 1.998 ns at slow with the late derate, skew
0.246 ns, worst tree-pin slew 139.6 ps at typical) and the stall and broadcast report.

Hand-off checks
---------------

The abstract's check found every pin's antenna figures equal to a recount on the routed database::

   check-lef: ok    0 antenna figures missing or unlike the block (365 gate areas, 232 diffusion areas, 4 pins reach nothing)

The boundary constraints timed every port within 0.1 ps of the block's own constraints, on the hand-off netlist
with its SPEF, one corner a session (build/handoff/sdc_check.txt)::

   hpf_func_slow.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (haddr[6] setup)
   hpf_func_fast.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (haddr[11] setup)
   hpf_shift_slow.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (hwdata[15] setup)
   hpf_shift_fast.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (img_in_valid setup)

The 1,200th figure is the hold slack of ``rst_n``, which has no hold check in either file. ``make
check-handoff-negative`` (part of ``make check-negative``) was run on the views of the same layout in a
development build, and each of its seven bad inputs failed as required, among them a copy of the functional
constraints with one budget raised by 0.1 ns (82 port slacks off by 100 ps), a copy that sources the sign-off
helper, and an abstract with one gate area removed.

Note that the reference register differs between the two extractions. On the hand-off SPEF the boundary
constraints count from ``g_lane[14].u_lane.total[42]_reg`` at slow (early 1.698, late 1.877 ns) and from
``g_lane[15].u_lane.total[20]_reg`` at fast, while sign-off, on its own extraction, picked
``g_lane[14].u_lane.total[43]_reg`` and ``u_ingest.u_prv_peak.class_background[0]_reg``. The check compares
like with like on the hand-off SPEF; the offset between the two extractions was not measured.

Chip-level trial
----------------

``make chip-trial`` on the committed views (:doc:`chip_trial`) routed all 600 pins with 0 overflow and 0
detailed-routing violations, and each antenna control net and timing model outcome was as expected. It was run
in the development checkout before e8acc66 on the same views, not in the release clone.

Release run
-----------

``signoff run signoff/hpf.toml --release`` ran in the project's main checkout at commit e5f2ee1, the record
commit that follows the release commit e8acc66 and changes only the README and runs/, with build/ linked to the
release build. The locked limits, the recorded figures in runs/signoff.csv and the committed views were
compared:

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 90 s
   PASS  drc          3 of 3 items passed, 607 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hpf: 31 passed; not applicable: frozen, levels, faults

This section was added in the commit after e5f2ee1, since a commit cannot carry the result of a run on itself.
