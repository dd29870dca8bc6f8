Lane count from the first synthesis and placement
==================================================

The plan sets the number of bin lanes from the first full-size synthesis and placement: 32 lanes are planned, 16
are accepted if the design runs large, and the count that comes nearer 32,000 placed cells is taken. Cells are
counted without buffers and ties, as the synthesis and placement summaries print them
(build/flow/synth_cells.txt, build/flow/place_summary.txt).

Counts
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 32 lanes
     - 16 lanes
   * - synthesized cells without buffers and ties
     - 48,311
     - 38,923
   * - of which lanes
     - 21,824 (682 a lane)
     - 12,656 (791 a lane)
   * - flip-flops
     - 7,500
     - 7,186
   * - placed cells without buffers and ties
     - 48,358
     - 38,915
   * - placed cells, all
     - 61,973
     - 55,354
   * - cycles per pixel in the workload run
     - 10.00
     - 20.00

The 32-lane counts come from the first placement, before the pocket fences, and the 16-lane counts from the
first 16-lane placement with them. The 16-lane lane shares one adder between its two accumulators, and that cut
it from 953 to 791 cells before the count above was taken.

Decision
--------

16 lanes come 6,900 cells from the plan and 32 lanes 16,400, so the block is built with ``LANES = 16``. Each
source then takes two cycles and a slot 20, and the workload gives 20.00 cycles per pixel. The specification
accepts that for 16 lanes, but the locked throughput goal is at most 10, so that goal stays open in
signoff/pending with this reason.

Both lane counts remain in the RTL. All twelve testbench runs pass at 16 and at 32, and at 32 the results and
cycle counts are the same as before the 16-lane support was added.

What the counts show
--------------------

Every unit came out above the plan's estimate. The largest differences are the lanes (682 cells against about
430, because the kit has no full-adder cell and the adders map to fast carry trees), the ingest with its two peak
finders (10,579 against 4,300) and the detector (5,372 against 3,000). Each flop without a reset also gets its
own tie cell, about 8,100 in all, which the plan did not count. Sharing ties between loads is not done yet.
