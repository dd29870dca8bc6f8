First full pass to GDS
======================

This run took ``hpf`` (16 lanes) from synthesis through the clock tree, global and detailed routing to a
GDS, and then ran the whole sign-off once, in ``func`` and ``shift`` at the slow, typical and fast corners.
It is the first time the block has been routed, so its failures are recorded here and in
``signoff/pending`` rather than fixed.

The flow was rebuilt from synthesis for this pass, because the ingest's beat assembly had changed in the
working tree and the placement density had moved to 0.60. The figures below are from that netlist, not
from the placement in the ``16 lanes, pocket fences`` row of the run table.

Flow
----

You build each stage with its own make target, and each writes its database to ``build/flow``. The new
stages are these:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
     - time
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts.odb``
     - 50 s
   * - ``grt``
     - ``flow/grt.tcl``
     - ``grt.odb``, ``grt.guide``
     - 3 min 12 s
   * - ``route``
     - ``flow/route.tcl``
     - ``final.odb``, ``final.def``
     - 11 min
   * - ``gds``
     - ``flow/stream.py``
     - ``final.gds``
     - 8 s
   * - ``images``
     - ``flow/images.py``
     - ``runs/hpf_routed.png``, ``runs/hpf_congestion.png``
     - 8 s
   * - ``signoff``
     - ``signoff run signoff/hpf.toml``, then ``own-checks``
     - ``build/signoff/hpf``
     - 35 min, then 4 min

Synthesis, floorplan, scan, power grid and placement took 18 s, 3 s, 1 s, 3 s and 2 min 42 s. Every
OpenROAD stage runs on 8 threads.

Clock tree
----------

Both trees are built with clusters of at most 8 sinks, a buffer every 100 um, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` in the tree and ``sg13g2_buf_16`` at the root. Before the tree is built, each SRAM's
``A_CLK`` is taken off the clock net. Afterwards it is connected to the net that feeds its own capture
gate (``u_line_buffer.g_bank[k].u_capture_gate``), so the SRAM and its capture bank share the branch up
to that gate. No leaf went over 8 loads. The late arrivals at the slow corner, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - bank
     - SRAM clock (ns)
     - capture registers (ns)
     - capture later by (ns)
   * - 0
     - 1.904
     - 2.657 to 2.703
     - 0.753
   * - 1
     - 1.901
     - 2.656 to 2.696
     - 0.755
   * - 2
     - 1.891
     - 2.649 to 2.695
     - 0.758
   * - 3
     - 1.902
     - 2.662 to 2.705
     - 0.760
   * - 4
     - 1.995
     - 2.693 to 2.716
     - 0.697
   * - 5
     - 1.993
     - 2.688 to 2.731
     - 0.695
   * - 6
     - 1.838
     - 2.590 to 2.640
     - 0.751
   * - 7
     - 2.214
     - 2.760 to 2.764
     - 0.546

The capture registers sit behind the capture gate, so they see the clock about 0.7 ns after the SRAM.
That is useful skew on the read path. The SRAM's input paths lose the same amount, which they can afford.

The core clock's insertion delay is 1.66 to 3.02 ns at the slow corner and 0.85 to 1.54 ns at the fast
corner, measured over every sink that ``report_clock_latency`` sees, SRAMs and clock gates included. The
tree builder balanced the clock gates and the registers as two trees and added delay buffers
(``delaynet_*``) to the gates' tree. ``hclk`` spans 0.490 to 0.590 ns (slow). ``report_clock_skew`` gives
1.906 ns for ``core_clk`` at the slow corner, between ``u_detector.stall_reg`` and the clock pin of
``u_shift_gather.u_prv_gate``, which is a gating check and not a register pair. The skew between
registers is measured by the project's own clock check.

After the tree the constraints are read again with ``clock_tree_built`` set, and setup and then hold are
repaired with both corners loaded. The hold margin is 0.1 ns (see below).

Global route and the judgement before detailed routing
------------------------------------------------------

``flow/grt.tcl`` routes with the trial's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), repairs
hold on the routed parasitics, repairs antennas, and then stops the flow if the route overflows, if setup
is below -0.3 ns or if hold is below -0.05 ns. It took five attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
     - setup WNS (ns)
     - hold WNS (ns)
     - worst hold path
   * - earlier netlist, tree hold margin 0.03 ns
     - 0
     - -0.197
     - -0.097
     - ``gather_bins[269]`` to ``prv_assembly[438]/SCD``
   * - rebuilt netlist, tree hold margin 0.1 ns
     - 0
     - 0.127
     - -0.198
     - ``sen_hold_hist[444]`` to ``sen_hold_hist[443]/SCD``
   * - hold repair at global route, 0.03 ns
     - 0
     - 0.129
     - -0.129
     - ``sen_hold_hist[41]`` to SRAM 0 ``A_DIN[41]``
   * - hold repair after the antenna repair
     - stopped after 7 minutes in ``repair_timing``
     -
     -
     -
   * - hold repair at 0.15 ns
     - stopped after 7 minutes, 1,007 endpoints
     -
     -
     -

The first two are scan shift paths between neighbouring flops. With wires from the global route their
clocks part by up to 0.64 ns at the fast corner, which the placement estimate used at the tree did not
show:

::

   1.113    1.113   clock network delay (propagated)
   0.000    1.113 ^ u_ingest.sen_hold_hist[444]_reg/CLK (sg13g2_sdfrbpq_1)
   ...
   1.750    1.750   clock network delay (propagated)
  -0.101    1.699   clock reconvergence pessimism
  -0.198   slack (VIOLATED)

Repairing hold on the routed parasitics, before the antenna repair, mends those. The antenna repair then
moves wires into the SRAM inputs of banks 0 and 1, whose hold time is 0.419 ns at the fast corner, and 10
endpoints fall to -0.129 ns (TNS -0.468 ns). A hold repair after the antenna repair, or one with a wider
margin, did not finish in the time available on routed parasitics. The third attempt was therefore let
through to detailed routing with the hold floor lowered to -0.15 ns on the make command line
(``GRT_HOLD_FLOOR=-0.15``); the committed floor stays at -0.05 ns, so a clean build stops there until the
SRAM input hold is mended at the tree.

The route used 27.8% of the Metal2 to Metal5 capacity with no overflow (39.5% on Metal2, 45.8% on
Metal3). The antenna repair found 571 violations and mended them with 296 jumpers and 997 diodes, after which ``check_antennas``
found no violation. Diodes cannot be legalized next to a fence (``DPL-0036``), so the script lifts the
fences during the repair, puts them back and lets each adopt the diodes inside it.

Detailed route
--------------

The rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` (143,889 cells, no decap) before
routing. The router then uses the global route's layers, Metal2 to Metal5, with Metal1 for pin access
only, on 8 threads. It converged in 9 min 6 s (62 min of processor time) with no violation left:

::

   [INFO DRT-0199]   Number of violations = 17302.
   [INFO DRT-0199]   Number of violations = 2889.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4135804 um.
   Total number of vias = 388860.

Metal2 carries 0.76 m of wire, Metal3 1.44 m, Metal4 0.71 m and Metal5 1.23 m. After routing,
``check_antennas`` finds 18 nets that break the rule again (21 pins), because the router's wires are longer
than the global route's on those nets. No antenna repair follows detailed routing yet.

The stage wrote ``final.odb`` and ``final.def`` and then stopped in its own summary, on a wire-length sum
that read a method returning no number. Make deletes a failed target, so ``final.odb`` was lost. For this
pass it was read back from the same session's ``final.def`` in a separate OpenROAD session, and the sum was
taken out of ``flow/route.tcl``, so a clean ``make route`` now writes ``final.odb`` itself.

The GDS is streamed by KLayout from ``final.def`` in ``build/flow`` with the kit's technology, layer map,
``sg13g2_stdcell.gds`` and the SRAM's GDS. Top-level pins are on datatype 2 with their labels on
datatype 25 (``Metal3`` 239 pins, ``Metal5`` 235, ``Metal2`` and ``Metal4`` 63 each, ``TopMetal1`` 64).
The kit's DRC deck reads pins from datatype 2 (``metal1_pin = get_polygons(8, 2)``), and datatype 20 is
the mask purpose, so no pin was moved. LVS found every port on its label.

Sign-off
--------

``signoff run signoff/hpf.toml --record`` ran every check in both modes at the three corners in 35
minutes, DRC with the extra rules taking most of it, and wrote ``runs/signoff.csv``. Its verdict:

::

   SIGNOFF FAIL hpf (not signed off): 22 passed; failed: rtl, structure, antenna, slack, clocks,
   electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Routing (no router marker, no open or short), DRC (no marker in the main and extra rules), LVS, placement,
macros, grid, power (81.9 mW) and static drop (0.35%) passed, as did bench, coverage, mutants, gate
simulation, equivalence and crossings. The failures, each with a row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack, setup ``func`` slow
     - -0.260 ns, 8 endpoints, TNS -1.445 ns
     - five ``sg13g2_buf_1`` from timing-driven placement on the ingest's decoded beat enable, the last
       driving 527 fF with a 3.3 ns slew
   * - slack, hold fast, both modes
     - -0.023 ns, 3 and 2 endpoints
     - scan shift paths in ``u_ingest.sen_hold_rec`` that the router's wires moved after hold repair
   * - clocks, slew at typical
     - 251.2 ps against 150, 3 of 7,250 pins
     - the tree is built to the fanout limit only
   * - electrical, slew and capacitance
     - 157 pins over slew (worst 3.514 ns at SRAM 3 ``A_DIN[25]``), 32 over capacitance (worst 526.9 fF)
     - no ``repair_design`` runs after placement, on the tree's or the route's wires
   * - electrical, port buffers
     - 270 ports without a buffer
     - the flow never runs ``buffer_ports``
   * - antenna
     - 18 nets, worst ratio 433.28 against 200
     - no antenna repair after detailed routing
   * - structure
     - 4 unread inputs (``htrans[0]``, ``hwdata[31:29]``)
     - the AHB slave needs neither, and the configuration lists no ``[[allow]]`` for them
   * - rtl
     - 142 of 7,167 registers differ, all in ``u_detector``'s argmax groups
     - not yet found, since bench, gate simulation and equivalence pass on the same netlists
   * - goals
     - 20 cycles per pixel against 10
     - open, 16 lanes

The project's own checks then ran on ``final.odb`` (``make own-checks``, 4 min). The reset, scan shift (all
17 chains, 7,250 flops) and image-bus checks and the stall and broadcast report passed. The clock check
failed:

::

   check-clock-skew: core_clk   7172    2.500    3.032    2.716
   check-clock-skew:   u_line_buffer.g_bank[6].u_sram.u_macro      1.843     -0.873     0.500  OVER
   check-clock-skew: FAIL, 7 clock pins lie outside their limit at the slow corner

It holds each SRAM clock within 0.5 ns of the mean register arrival, and the SRAMs sit 0.72 to 0.87 ns
early, ahead of their capture gates. Sign-off's own figures are 0.690 ns of clock skew, 2.531 ns of mean
insertion delay for ``core_clk`` and 0.446 ns of port skew at the slow corner. Both own timing checks
report that they used estimated parasitics, although sign-off's SPEF files were in place.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - sign-off
   * - setup WNS, slow (ns)
     - 0.470
     - 0.286
     - 0.129
     - -0.260
   * - setup TNS, slow (ns)
     - 0.000
     - 0.000
     - 0.000
     - -1.445
   * - hold WNS, fast (ns)
     - -0.246
     - 0.094
     - -0.129
     - -0.023
   * - overflow
     -
     -
     - 0
     -
   * - router violations
     -
     -
     -
     - 0
   * - DRC markers
     -
     -
     -
     - 0
   * - placed cells
     - 54,487
     -
     -
     - 58,245

Placement and clock-tree slack use placement parasitics, global route uses the router's wires, and
sign-off uses parasitics extracted from the layout. The sign-off column is the worst over both modes.

What was not run
----------------

The run took several shortcuts that a clean ``make signoff`` will not repeat:

- The working tree's RTL moved while the flow ran. The layout was built from the tree as it stood at 01:00
  (the ingest and peak finder uncommitted), and three later commits changed the ingest, the peak finder,
  placement and scan. Sign-off read the newer RTL for bench, coverage, mutants and rtl, and the
  01:00 netlist (``build/flow/synth.v``) for the rest. ``synth.v`` has since been rebuilt from the newer
  RTL by an interrupted ``own-checks`` run, so it no longer matches ``final.odb``.
- ``final.odb`` was read back from ``final.def`` after the route stage failed in its summary.
- Global routing was let through with hold at -0.129 ns by ``GRT_HOLD_FLOOR=-0.15`` on the command line.
- ``make signoff`` itself was run with ``-o`` on ``final.odb`` and ``final.gds``, so that the changed
  sources did not rebuild the layout. Its own-checks step does not inherit ``-o`` and began to rebuild
  the flow, and was stopped at placement. The own checks were then run alone on ``final.odb``.

Not run: a post-route antenna repair, ``repair_design`` after placement, an ECO for the hold and setup
misses, the kit's stricter antenna deck on the GDS (``signoff help closing``), and the density rules.
The SRAM inputs got no antenna diodes of their own beyond what ``repair_antennas`` placed.

After this run
--------------

``check-clock-skew`` failed here because it held each SRAM clock to 500 ps of the mean register arrival, while
the SRAMs sit ahead of their capture gates by design. It now holds each SRAM clock to no later than its earliest
capture register and port registers to 500 ps, and reads sign-off's extracted parasitics. Run again on this
run's final.odb with them, it passes at both corners: the SRAM clocks arrive 0.56 to 0.82 ns before their capture
registers, and the worst port register lies 0.468 ns from the mean at the slow corner and 0.272 ns at the fast.

Stall and broadcast nets
------------------------

``make check-stall CHECK_DB=build/flow/final.odb`` on this run's routed database at the slow corner, with
sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - group
     - nets
     - loads
     - worst setup slack (ns)
     - worst transition (ns)
   * - ``stall``
     - 4
     - 21
     - 1.464
     - 1.030
   * - ``bcast_shift``
     - 417
     - 2,894
     - 2.178
     - 1.431
   * - ``bcast_weight``
     - 46
     - 286
     - 0.992
     - 0.681

The transition limit is the Liberty default of 2.507 ns.
