Release 1.0 layout
==================

A clean clone of commit 62cf8e3 with ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads, built in its own
folder. Commits that followed were pulled into the clone while it ran: 0e61b70 (a line of text in the ECO's
summary) before the ECO stage started, and 53af6b4 and 309d67c (the hand-off views of this layout, its records,
and the pending list emptied) before sign-off. No script or setting that a stage reads changed between 62cf8e3
and 309d67c apart from that line of text, so the layout is the one that 309d67c builds. The first sign-off of
the layout had read the previous views and pending list before they were pulled, and failed only on them
(below); ``make signoff SIGNOFF_FLAGS=--record`` was then run again on the same build, where every stage was up
to date, and gave SIGNOFF PASS. The figures in runs/signoff.csv come from that run.

Stages
------

Placement, tree, global and detailed route and the antenna repair gave the same figures as the release layout
of 8b23ab0 (:doc:`release_layout`), since none of their inputs changed and the flow repeats exactly at 8 threads.
The ECO is the one corrected in :doc:`eco_estimates`.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - time
     - result
   * - placement
     - 260 s
     - setup +0.130 ns at slow
   * - clock tree
     - 112 s
     - tree rooted at the ``clk`` pin, scan links relinked along the leaves
   * - global route
     - 209 s
     - 0 overflow; setup -0.252 and hold +0.024 ns before repair, +0.057 and +0.062 ns after
   * - detailed route
     - 852 s
     - 0 router violations, 27 antenna pins (17 nets)
   * - antenna repair
     - 623 s
     - 17 nets to 0, 66 diodes, 0 router violations
   * - closure ECO
     - 1,237 s
     - one round: 4 slew and 1 capacitance repairs, 4 hold buffers, 7 nets rerouted, 2 then 1 then 0 antenna
       nets; setup +0.320 and hold +0.052 ns extracted, 0 pins over slew or capacitance, 0 misses

Sign-off
--------

First sign-off of the layout, with the previous views and pending list:

::

   FAIL  rebuilt      0 of 3 items passed
           fail views/hpf.lef: differs from build/handoff/hpf.lef
   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row hpf:electrical:slew/*: remove the row

Every other check passed, with the same figures as the run below. The views had been replaced and the row
removed in the clone by then, but sign-off had read them when it started.

Second sign-off, same build, after the views and the pending list were in place:

::

   SIGNOFF PASS hpf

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
   * - wire length, vias
     - 3,940,128 um, 386,586

The project's own checks all passed on this layout, after both sign-off runs: four-state reset, scan shift of
7,252 flops in 17 chains, image-bus latency, the abstract's pins, both timing models against the block
(:doc:`liberty_check`), the clock trees in both modes at three corners and the stall and broadcast report. The
clock check read, for the 7,174 registers of ``core_clk`` with the 5% late derate, 1.752 to 1.998 ns at slow
(skew 0.246 ns against 0.30, insertion 1.998 ns against 2.00), a skew of 0.169 ns at typical and 0.123 ns at
fast, a worst tree-pin slew of 139.6 ps at typical (``clkbuf_1153/A``, against 150), and each SRAM clock 0.235
to 0.310 ns ahead of its capture registers at fast, the deliberate offset of the specification. The insertion
delay keeps 2 ps of margin.

The floorplan check (scripts/check_floorplan.tcl, which CI runs on the placed database) was also run by hand on
this build. On the placed database all items passed, with 53.9% starting utilization. On the final database 40
items passed, the 600 signal pins on their planned edges, the layers and the 17 scan chains among them, and one
failed: utilization 55.3% against the starting target of 52% within 2 points. That item is a placement target;
the clock tree, repairs, hold buffers and diodes add the rest, and the check is not meant for the final layout.

Stall and broadcast nets at the slow corner, from check-stall on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 16 20 14 20

   * - group
     - nets
     - loads
     - setup slack (ns)
     - worst net
     - transition (ns)
     - worst net
   * - ``stall``
     - 3
     - 19
     - 1.955
     - net22818
     - 0.318
     - stall
   * - ``bcast_shift``
     - 464
     - 2,936
     - 4.105
     - ``u_shift_gather.bcast_shift[2]``
     - 0.438
     - net20079
   * - ``bcast_weight``
     - 54
     - 294
     - 0.340
     - ``bcast_weight[4]``
     - 0.347
     - net19204

Release run
-----------

``signoff run signoff/hpf.toml --release`` from the project's main checkout at commit 15138a5, which holds the
recorded runs/signoff.csv and the views of this layout, with build/ linked to the clone's build folder, so that
the locked limits were compared too:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hpf: 31 passed; not applicable: frozen, levels, faults

The three checks not applicable: no [frozen] section, no hardened macro for the levels check, and no [[fault]]
entry.

The ECO's own hold figure (+0.052 ns at fast on its extraction) and sign-off's (+0.051 ns) differ by 1 ps, and
its setup figure equals sign-off's (+0.320 ns).
