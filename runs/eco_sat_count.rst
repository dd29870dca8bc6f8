Saturation count ECO
====================

Release 1.3 adds the read-only register SAT_COUNT at 0x018 (doc/interface.rst, Registers) as a functional ECO
on the routed release 1.2 database. The release 1.2 RTL, scripts and testbench are unchanged, and ``make``
still builds release 1.2 in build/flow. The change is two patches that ``make sat-count-src`` applies to a copy
in build/sat_count/src: eco/sat_count_rtl.patch for the RTL, and eco/sat_count_bench.patch for the model, the
testbench and its cases, written by another author. ``make sat-count-eco`` runs flow/sat_count_eco.tcl on
build/flow/final.odb and writes build/sat_count/flow, with a database after each step. The ECO's sign-off
configuration is signoff/hpf_sat_count.toml.

The figures below are those of the release build (Release build, below), which repeated the last trial of the
ECO on the release 1.2 build exactly: both ran the script and inputs of 3d1d251 at 8 threads, and their final
DEF files are identical.

Changed logic
-------------

The patched RTL was synthesized with flow/synth.tcl and the flow's settings (36,076 cells without buffers and
ties, 7,292 flops, against 35,864 and 7,252 for release 1.2). scripts/eco/cone_patch.py walks back from the D
pin of each changed register to registers, ports and ties, and takes the cells that it passes. The changed
registers are named in ``SAT_COUNT_REGISTERS`` (mk/sat_count.mk):

* the new counters ``u_ahb_regs.saturated_running[19:0]`` and ``u_ahb_regs.saturated_count[19:0]``,
* ``u_ahb_regs.read_data`` bits 0 to 19 and 24 to 31, the read multiplexer's bits that SAT_COUNT sets,
* ``bus_state``, ``hreadyout``, ``hresp``, ``hold_index`` and ``hold_write``, the fabric registers behind the
  address decode, which now maps 0x018.

Their input cones hold 575 cells, most of them the read multiplexer. With the 40 new registers, the changed
logic is 615 cells, so the goal for cells added is at most 1,230 (scripts/eco/frozen_except.py writes it into
the configuration). Bits 20 to 23 of ``read_data`` read 0 for both releases at 0x018 and keep their cones.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - step
     - result
   * - 1 netlist
     - 575 cone cells and 40 scan flops added under names of their own (``sat_count_cell_*``), 39 start
       registers given their new D cone, 330 start cells removed as dead (the old cones and their repair
       buffers), no tie cell needed
   * - 2 placement
     - every new cell placed at the mean of its neighbours and legalized with every start cell LOCKED and
       dont_touch, fill taken out first; no start cell moved
   * - 3 scan
     - the 40 new flops stitched as one run into core chain 9 between ``u_ahb_regs.frame_count[14]_reg`` and
       ``u_ahb_regs.frame_count[24]_reg`` (149 um of link), chain 9 from 448 to 488 flops, no new port
   * - 4 clock
     - ``clkbuf_sat_count_branch`` (sg13g2_buf_8) on clknet_1290, an ungated net that an sg13g2_buf_16 drives,
       and five leaves ``clkbuf_sat_count_0`` to ``_4`` (sg13g2_buf_4) of eight flops each; no start clock
       buffer sized
   * - 5 repair
     - new loads on start nets over the fanout limit of 8 regrouped under 8 buffers of their own (the core
       reset and ``scan_en`` trees, ``frame_done``, ``core_in_reset``, ``hold_index[2]``); ``repair_design`` then
       added 57 buffers on 16 new nets with every unchanged start net held; no hold or setup repair needed
   * - 6 route
     - 481 nets routed again, 0 router violations, 0 antenna nets, no net open on the ECO's own extraction

Cells added 686, removed 330, resized 0, moved 0. The 686 are the 575 cone cells, the 40 flops, 57 repair
buffers, the 8 fanout buffers and the 6 clock buffers.

The clock branch is chosen by trial. The candidates are the ungated nets driven by an sg13g2_buf_8 or
sg13g2_buf_16 with a free load and no register below them later than 1.90 ns at slow, nearest first. For each
the script times the tree on placement estimates and adds the offset between the estimate and the extraction
of the latest register below the candidate. It keeps the first that puts the new flops between 1.72 and
1.88 ns::

   clock branch on clknet_1227 (sg13g2_buf_8, 29 um away, registers below it up to 1.761 ns): new flops at 1.904 to 1.932 ns
   clock branch on clknet_1290 (sg13g2_buf_16, 78 um away, registers below it up to 1.826 ns): new flops at 1.752 to 1.780 ns

Timing
------

On the ECO's own extraction (build/sat_count/flow/sat_count_summary.txt):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - start
     - after repair
     - after route
   * - setup at slow, func and mission (ns)
     - 0.109
     - 0.109
     - 0.098
   * - hold at fast, func and shift (ns)
     - 0.050
     - 0.050
     - 0.048
   * - shift setup at slow (ns)
     - 4.202
     - 4.211
     - 4.195
   * - shift hold at slow (ns)
     - 0.248
     - 0.246
     - 0.248
   * - core clock latest register at slow (ns)
     - 1.946
     - 1.946
     - 1.958
   * - core clock skew at slow (ns)
     - 0.249
     - 0.258
     - 0.248

The latest register after the route is ``u_shift_gather.prv_hist[239]_reg`` at 1.958 ns, below clknet_1290,
which was routed again at its double width with its new load.

Trial sign-off
--------------

``signoff run signoff/hpf_sat_count.toml`` on that layout, in the main checkout at 3d1d251 with its views not yet
committed, passed 27 checks, DRC and LVS among them::

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  frozen       7 of 7 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 717 s
   PASS  lvs          10 of 10 items passed, 804 s
   PASS  drc          3 of 3 items passed, 2099 s

The frozen items (ports, pins, pin order, outline, placement, clock tree and the except list) showed no change
beyond the except list, and the figures were ``cells_added`` 686, ``cells_removed`` 330, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 1,695. Sign-off counts as rerouted every net whose wires differ, the
neighbours that the router moved included, where the ECO counts the 481 nets that it unrouted. Power and IR drop
did not run, because the configuration named the base bench's workload run, and the views were not yet
committed. With both fixed, ``--only power,ir,rebuilt,goals`` gave power 63.14 mW against the goal of at most
68 mW, IR drop within its limit and the seven views rebuilt equal.

The project's own checks on the layout (``make sat-count-own-checks``) passed: the four-state reset check on the
patched RTL, the scan shift through all 17 chains with 7,292 flops, the image bus, the clock tree in both modes at
every corner, and the stall report. ``make sat-count-chip-trial`` on views_sat_count/ passed with every outcome
as expected.

Bench patch
-----------

The bench patch changes existing lines only where release 1.3 answers differently. Each hunk that changes or
removes an existing line:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - hunk
     - reason
   * - model/test_model.py, the check that unmapped and unaligned addresses are refused
     - 0x018 becomes 0x01C, since 0x018 is SAT_COUNT and answers OKAY; the check still tests three refused
       addresses
   * - tb/README.rst, the Runs table
     - the ``mixed`` and ``resets`` rows name the saturation passes that they now run
   * - tb/README.rst, the reset tests
     - "The run ends with a core reset in scan mode" becomes "The reset tests end with ...", since ``resets``
       goes on with the saturation pass
   * - tb/README.rst, the run times table
     - measured again on the release 1.3 RTL with the new bench
   * - tests/cases/README.rst, the total traffic
     - the new ``saturation`` case adds its cycles

Added lines also change what existing checks expect at 0x018: the testbench's ``mapped()`` now maps it, so the
reset-value loop, the ``ahb`` read bursts and the start-up error mix read SAT_COUNT there and expect OKAY with
its value, and the model's register write answers OKAY at 0x018. No existing check was loosened.

The new ``saturation`` case holds frames with no, some and every center saturated, at widths 3 and 160, and a
160 x 205 frame with 32,767 saturated centers, so that count bits 0 to 14 are set. Bits 15 to 19 are never set:
a frame that sets them takes over 20 s of the run's time. The testbench catches a stuck-at-1 on them, since
every read expects 0 there, but not a stuck-at-0, and that is a known weakness of the bench.

Each new check was seen to fail on a wrong RTL in a scratch copy: a count taken while the result waits failed
10 of 12 runs, a count updated one cycle late failed ``heights``, ``mixed``, ``ready`` and ``resets``, the
whole register one cycle late failed ``resets``, and a running count that a core reset leaves failed
``resets``.

Release build
-------------

Release 1.3 was built by one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 3d1d251, on the
checkout's own thread counts, with nothing pulled into it while it ran. It rebuilt release 1.2 into build/flow,
whose route DEF is identical to the release 1.2 build's, and then ran the sign-off of release 1.2 with its own
checks side by side with the ECO and its sign-off and own checks. Stage times:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - stage
     - time
     - result
   * - release 1.2: synthesis to placement
     - 379 s
     -
   * - clock tree, global route, detailed route
     - 1,546 s
     -
   * - antenna repair and closure ECO
     - 2,954 s
     - two rounds, 0 misses, no net open
   * - release 1.2 GDS and hand-off views
     - 330 s
     - the seven views equal to views/
   * - sign-off of signoff/hpf.toml
     - 2,017 s
     - ``SIGNOFF PASS hpf``, 29 passed; 62.94 mW, setup +0.109 ns, hold +0.050 ns, as release 1.2
   * - patched synthesis and the ECO
     - 34 s and 1,141 s
     - the figures of this record
   * - ECO GDS and hand-off views
     - 342 s
     - the seven views equal to views_sat_count/
   * - sign-off of signoff/hpf_sat_count.toml
     - 2,606 s
     - ``SIGNOFF PASS hpf_sat_count``, 30 passed; it waited for the other sign-off to end, since both renew runs/signoff.csv

The sign-off of the ECO, as printed::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       7 of 7 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  lvs          10 of 10 items passed, 846 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS hpf_sat_count: 30 passed; not applicable: lock, levels, faults, record

Its figures: ``power_mw`` 63.14 (SRAMs 26.31, registers 19.21, clock network 7.64, combinational 9.97), setup
slack +0.098 ns, hold slack +0.047 ns, clock skew 0.236 ns, latency 1.741 ns, clock slew 117.0 ps, port skew
0.113 ns, IR drop 0.89%, 48,117 placed cells and 868,330 um2 of cells (53.2%), ``cells_added`` 686,
``cells_removed`` 330, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 1,695. Sign-off counts as
rerouted every net whose wires differ, the neighbours that the router moved included, where the ECO counts the
481 nets that it unrouted. The goals were met: power at most 68 mW, no start cell moved, 686 cells added against
at most 1,230, and the release 1.2 bars on throughput and die area.

Every own check passed on both layouts. On the ECO's layout (``make sat-count-own-checks``, 410 s): the
four-state reset check on the patched RTL, the scan shift through all 17 chains with 7,292 flops, the image bus
through a core reset, the stall report, and the clock tree in both modes at every corner, which read::

   func  slow  core_clk 1.710 to 1.958 ns, skew 0.248 ns, worst clock slew 196.9 ps   PASS
   func  typ   core_clk 1.088 to 1.280 ns, skew 0.191 ns, worst clock slew 142.1 ps   PASS
   func  fast  core_clk 0.736 to 0.887 ns, skew 0.151 ns, worst clock slew 117.2 ps   PASS

Release 1.2's own checks on build/flow passed as well (826 s), with the figures of runs/release_1_2.rst.

The record of this run is the commit that follows 3d1d251, and it is release 1.3. Against 3d1d251 it changes
README.rst, runs/eco_sat_count.rst, runs/runs.rst and runs/signoff.csv only (``git diff --stat 3d1d251`` at the
record commit), so its build inputs are those of the build. ``signoff run --release`` on both configurations at
the record commit, on this build, is recorded in the next section.

.. image:: eco_sat_count_region.png
   :width: 700
   :alt: the ECO's region of the routed layout, with the 686 cells that the ECO added outlined in magenta

runs/eco_sat_count_region.png was drawn from this build's final GDS and DEF by scripts/eco/eco_picture.py. It
shows the 691 x 207 um around the added cells, which lie between the fabric registers in the west and the frame
counter in the east.

Release run
-----------

At the record commit b59f848, in the main checkout with build/ linked to a copy of the release build, both
configurations passed the release bars, side by side::

   SIGNOFF PASS hpf_sat_count: 32 passed; not applicable: levels, faults
   SIGNOFF PASS hpf: 31 passed; not applicable: frozen, levels, faults

Each run included ``lock``, ``rebuilt`` (7 of 7) and ``record`` (18 of 18), with no pending row in either.
``make sat-count-chip-trial`` on views_sat_count/ passed there too, with every outcome as expected.

What failed on the way
----------------------

Each trial ran the ECO on the release 1.2 build.

* dont_touch set on every start cell before the netlist edit stopped the rewiring of the first changed
  register (ODB-0370). The start cells are now held from the end of step 1.
* The first clock leaves hung on the nearest branch with a free load put new flops at 1.669 ns at slow and took
  the skew from 0.249 to 0.277 ns. ``repair_design`` then stopped with RSZ-3006 on a ``scan_en`` net left over
  the fanout limit, and the ECO's own regrouping of new loads replaced it.
* One leaf hung on clknet_1585, a link of a delay chain below the weight table's clock gate, so those flops
  were clocked only when the gate opened. Sign-off's equivalence check found 16 registers whose next state
  differs, and the gate-level runs read wrong counts. The script now takes only nets that reach ``clk`` through
  buffers.
* A first complete ECO compared only signal nets with the start, and so routed every clock net again (2,165 nets
  in all). The latest register went from 1.946 to 1.970 ns (``u_shift_gather.u_weight_table.entry[34]_reg``,
  below the buffer-2 link clknet_1585 that had taken a leaf). Clock nets are now compared too, and a rerouted
  clock net as long as the tree's wide ones takes its double width again.
* With a branch on clknet_1227, estimates read over the extraction gave the new nets no parasitics: the new
  flops read 1.820 ns in step 4 and 1.988 ns once routed. The trials now time the tree on estimates alone and
  read the offset against the extraction, which predicted 1.904 to 1.932 ns for clknet_1227.
* ``repair_design`` with the start nets free tried to buffer the port net ``img_in_data[116]`` and stopped
  (RSZ-3009). Every start net whose pins did not change is now held.
* The ECO wrote its chain list through Tcl's list commands, which took the backslashes out of the flop names,
  and check-scan could not find chain 9's first flop. The line is now rewritten as text.
* The configuration's power workload named the base bench's run, ``test=workload``, while the patched bench's
  runs carry the copy's cases folder (``test=workload,cases=cases``), so a first sign-off of the ECO did not run
  power and IR drop.
