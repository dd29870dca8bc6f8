Release layout
==============

A clean checkout of commit 8b23ab0 with `make signoff` on 8 threads. This is the best routed database so far and
the one the hand-off views in views/ were written from. Sign-off failed on slew alone, and every own check
passed.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - time
     - result
   * - placement
     - about 200 s
     - setup +0.130 ns at slow
   * - clock tree
     - 85 s
     - tree rooted at the ``clk`` pin, 197 delay cells, scan links relinked along the leaves
   * - global route
     - 153 s
     - 0 overflow; setup -0.252 and hold +0.024 ns before repair, +0.057 and +0.062 ns after
   * - detailed route
     - 632 s
     - 0 router violations, 27 antenna pins
   * - antenna repair
     - 505 s
     - 17 nets to 0, 66 diodes, 0 router violations
   * - closure ECO
     - 1,005 s
     - 348 nets rerouted; setup +0.347 and hold +0.037 ns extracted; 0 pins over slew before it and 63 after

Sign-off
--------

``SIGNOFF FAIL hpf (not signed off): 25 passed; failed: antenna, slack, electrical, record``. Antenna and slack
failed only on pending rows under which nothing failed any longer, and record on figures that moved from the
first full pass. Electrical failed on slew:

::

   fail slew/func/slow_1p08V_125C: 63 pins over; worst u_ingest.cell_1819/A0 1.479 ns (at most 1)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_line_buffer.g_bank[0].u_sram.u_macro/A_WEN 0.6703 ns (at most 0.476)

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.347 ns
   * - hold slack, worst mode and corner
     - +0.036 ns
   * - clock skew, latency, slew (sign-off)
     - 0.230 ns, 1.789 ns, 121 ps
   * - DRC, LVS, equivalence, rtl, gate-level benches
     - 0 markers, pass, pass, pass, 24 of 24
   * - IR drop, power
     - 0.59%, 80.3 mW
   * - placed cells, cell area, utilization
     - 50,460, 953,823 um2, 55.4%
   * - wire length
     - 3,981,601 um

The project's own checks all passed on this layout: four-state reset, scan shift of 7,252 flops in 17 chains,
image-bus latency, the clock trees in both modes at three corners and the stall and broadcast report. The
clock check read, for ``core_clk`` with the 5% late derate, 1.759 to 2.000 ns at slow (skew 0.241 ns against
0.30), 0.165 ns at typical and 0.120 ns at fast, and a worst tree-pin slew of 136.5 ps at typical
(``clkbuf_1153/A``, the input of a gate's buffer). The insertion delay meets its 2.00 ns target with no margin.

Stall and broadcast nets at the slow corner, from check-stall:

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
     - 1.923
     - net22817
     - 0.318
     - stall
   * - ``bcast_shift``
     - 464
     - 2,936
     - 4.026
     - ``u_shift_gather.bcast_shift[2]``
     - 0.458
     - net20079
   * - ``bcast_weight``
     - 54
     - 294
     - 0.347
     - ``bcast_weight[4]``
     - 0.348
     - net19204

Cause of the slew misses
------------------------

The detailed route left no pin over the limit. The closure ECO then rerouted 348 nets and added antenna diodes
in two rounds, and its own extraction found 63 pins over, all on the ingest's stream broadcast (``sen_data``
and ``prv_data`` to the seven beat registers) and the two A_WEN pins of SRAMs 0 and 1. The ECO repairs on the
extraction of the routed layout, but it judges the nets it creates on wire-load estimates, and the diodes that
its antenna rounds add come after its repair. The next step is a second repair round inside the ECO on the
extraction of its own result, limited to the nets over the limit; it was not run.

A later reading of the ECO's log and of the nets over the limit found a different cause: the ECO's repair split
nets that only their diodes took over the fanout limit, and sized the new branches on the wire load model. The
diagnosis and the fix are in :doc:`eco_estimates`.

The hold estimate at global route (+0.062 ns) and sign-off's hold (+0.036 ns) differ by 0.026 ns, so the margin
of 0.03 ns at global route stays.
