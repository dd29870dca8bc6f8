Trial global route and the pocket fences
========================================

The first full placement of ``hpf`` met the floorplan and scan targets, but its trial global route
overflowed by 1,882, almost all of it over the SRAMs. The channels and the image-bus gaps are pockets that
open only at the spine, and the placer had filled them with logic that does not belong there. Fencing each
pocket to its own cells removed the overflow.

Cause
-----

The global placer sees only distance. A cell at the west end of a channel and a cell at the west end of the
gap above the next SRAM look 200 um apart, but the only route between them runs out through both mouths and
is over 1,500 um long. Metal2 and Metal4 are blocked over the SRAMs, so the router has no vertical track
there. It gave up on the detour and left the nets over the macros after 50 extra iterations:

::

   [INFO GRT-0096] Final congestion report:
   Metal2          262093         95613           36.48%             0 /  2 / 278
   Metal3          459113        204044           44.44%             3 /  1 / 319
   Metal4          647665         97639           15.08%             1 /  3 / 1142
   Metal5          776561        156220           20.12%             3 /  0 / 143
   Total          2145432        553516           25.80%             7 /  6 / 1882
   [INFO GRT-0303] Global routing runtime = 00:10:32

Of the overflow, 1,665 lay in gcells over SRAMs with no capacity in that direction. The channels held 1,915
ingest cells, 270 lane cells and 3,793 cells without a unit prefix (ties, repair buffers and gates named by
synthesis) besides the 2,134 line-buffer cells that belong there. The nets most often named were repair buffers' nets, ``img_in_data``, ``source_hist`` and
``prv_hold_hist``. The four mouths themselves carried only 22 of the overflow, all at the lower west mouth,
so soft blockages over the mouths would not have helped.

Fix
---

``flow/floorplan.tcl`` now places an exclusive region over each pocket. A channel holds the capture banks
of its two SRAMs, their capture clock gates, the SRAM wrappers and, for the lower east channel, the record
capture register. The west gap holds the first image-bus stage and the east gap the second, starting 20 um
in from the die edge so that the port side stays free. After tie repair and after timing repair,
``flow/place.tcl`` adds every new cell that lies in a fence, or in the SRAM halo beside it, to that fence.
The SRAM pins' ties (about 200 a SRAM) and the repair buffers on the capture nets therefore stay in the
channel when the detailed placer legalizes.

Two further changes were needed. The scan swap destroys and re-creates each flop, so it now carries the
flop's fence over to the scan flop. With the fences in place, routability mode in global placement inflated
the cells by 80 to 100% and then diverged (GPL-0304 and GPL-0305), so it is off (``ROUTABILITY_DRIVEN = 0``).
Timing-driven placement stays on.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - pocket fences
   * - setup WNS, slow corner (ns)
     - -0.056
     - 0.005
   * - setup TNS, slow corner (ns)
     - -0.487
     - 0.000
   * - setup WNS after global route (ns)
     - not measured
     - -0.002
   * - hold WNS, fast corner, before hold repair (ns)
     - -0.276
     - -0.241
   * - placed cells
     - 61,973
     - 66,742
   * - buffers
     - 5,192
     - 10,243
   * - ties
     - 8,423
     - 8,395
   * - placed cells without buffers and ties
     - 48,358
     - 48,104
   * - utilization of the core (cells and SRAMs)
     - 53.0%
     - 53.9%
   * - total overflow
     - 1,882
     - 0
   * - overflow at the four mouths
     - 0, 0, 22, 0
     - 0, 0, 0, 0
   * - global route time
     - 10 min 32 s
     - 1 min 9 s
   * - wire length (m)
     - 5.14
     - 5.32

The mouths of the fenced run use 72, 72, 73 and 67% of their raw Metal2 to Metal5 tracks (upper west, upper
east, lower west, lower east). The route used the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above.

With 16 lanes
-------------

The RTL then moved to 16 lanes (38,923 synthesized cells without buffers and ties, 7,186 flops), and the
core shrank to 2,415.84 x 1,610.28 um. The same flow placed 55,354 cells (8,332 buffers, 8,107 ties) at
53.6% of the core. The trial route again had no overflow, with 66 to 76% of the raw tracks used at the
mouths. Setup was -0.031 ns after placement, from ``scan_en`` (3.5 ns budget, left free in the flow) to
the scan enables in the ingest, and -0.181 ns with wires from the route, from ``prv_valid`` (4.3 ns budget)
to the previous-frame assembly register. The worst unit pairs after placement:

::

   port -> u_ingest                 -0.031    3676  u_ingest.sen_hold_hist[303]_reg/SCE
   port -> u_line_buffer             0.010     566  u_line_buffer.g_capture[4].capture_data[47]_reg/SCE
   u_line_buffer -> u_shift_gather   0.357     516  u_shift_gather.control_bins[365]_reg/D

What is open
------------

The RTL changed between the two runs (48,366 and 48,112 synthesized cells without buffers and ties), so the
comparison is between two close netlists. Buffers doubled with the fences, because the capture nets now
leave the channel through the mouth to logic that the placer keeps outside. Whether the pockets have room
for the hold buffers at the SRAM inputs is not known until hold repair after the clock tree. Hold was not
repaired, no clock tree was built, and neither detailed routing nor ``signoff run --early`` was run on
these databases.
