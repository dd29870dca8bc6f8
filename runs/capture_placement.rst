Capture banks placed by script
==============================

In a clean checkout the placement stage stopped in global placement, although the same scripts had converged in
the working build. The cause lay in the pocket fences, which are now gone.

Divergence
----------

At 0.62 and again at 0.60, 0.62 and 0.64 the placer ended with:

::

   [INFO GPL-1001] Global placement finished at iteration 422
   ...
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step
   length (Inf or NaN).

The main placement had finished. The region ``channel_4_5`` (128 capture flops and two clock gates in a
784 x 110 um fence at 8.6% utilization) stayed at an overflow of exactly 0.4222 from the first iteration, while
its density penalty grew until the step length ran away:

::

         0 |   0.4222 |  1.531884e+06 |   +0.00% |  9.92e-14 |  (channel_4_5)
       600 |   0.4222 |  3.513406e+06 |   +0.00% |  3.57e-01 |  (channel_4_5)

On the earlier netlist the same fence started at 0.4863 and finished at iteration 34. A retry at other
densities gave the same end, so the density was not the cause.

Fix
---

The cells in the channels and gaps have a placement that follows from the plan, so it is now made by script
(flow/capture.tcl) rather than left to the placer:

* each capture register goes into the channel row beside its SRAM's ``A_DOUT`` pin, in pin order, and the
  capture clock gates two rows further in,
* each image-bus stage fills its gap in bit order from the end next to its pins,
* these cells are set FIRM, the fences are removed, and the rows that they leave free become placement
  blockages, keeping one free row beside a bank and six beside an image-bus stage.

The placer of this release handles neither a region with no movable cells (GPL-0304 at the first iteration)
nor a region beside fixed cells (a negative target density, then GPL-0305), so regions could not stay.

The scan stitcher also collected only ``sg13g2_sdfrbpq_1``, so a flop that placement had upsized to
``sg13g2_sdfrbpq_2`` (``u_line_buffer.write_access_reg``) was left off its chain with its ``SCD`` open, which
the unconstrained-endpoint check caught. It now takes every drive strength.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clean checkout at 7f4e5ab and later
     - before
     - capture banks by script
     - six free gap rows
   * - global placement
     - GPL-0305
     - converged
     - see runs.rst
   * - setup slack at placement, slow (ns)
     - none
     - +0.148
     -
   * - buffers after placement
     - none
     - 4,989
     -
   * - global route overflow
     - none
     - 1,456
     -

Gap rows
--------

The first release run with the scripted banks (one free row beside every pocket's cells, and ports buffered
after stitching) overflowed by 1,456 in global routing, 840 of it on Metal4. The overflow lay over the west SRAM
column between y = 800 and 1,200 um, on nets such as ``net14921`` and ``net15005`` to ``net15020``. These are the
``img_in`` port buffers: the gap had no room for them next to the stage flops and their ties, so they were
legalized into the spine, and each ``img_in`` net ran from its pin over the SRAMs to the spine and back to its
stage flop. Six free rows now remain beside each image-bus stage. That run was stopped at global routing, and
its hold repair after the tree (1,777 buffers, then -0.257 ns after legalization) is still to be read.

Second release run
------------------

With six free rows in each gap, the release run from the frozen RTL (commit b2f0593, then c338252 from the global
route on) placed with every check passing and built its tree with setup at -0.021 ns and hold at +0.067 ns
(1,646 hold buffers). Global routing then overflowed by 40 instead of 1,456, 29 of it on Metal5, in gcells of the
lower west channel mouth between x = 600 and 800 um on the ``sen_hold_hist`` nets to the SRAM inputs:

::

   Metal5          728359        155462           21.34%             4 /  0 / 29
   Total          2007541        537527           26.78%             6 /  1 / 40

On the routed wires hold fell to -0.512 ns, nearly all on scan shift paths into ``SCD`` pins, and the repair
there stopped at -0.228 ns:

::

   [INFO RSZ-0046] Found 293 endpoints with hold violations.
       final |       0 |       1 |            0 |    +0.2% |  -0.228 |  -0.516 | u_ingest.sen_assembly[432]_reg/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That is below the global route's hold floor of -0.15 ns, and the incremental route after legalizing had not
finished after 40 minutes of one core, so the run was stopped before detailed routing. The scan shift hold
paths on routed wires, and the mouth, are the next work on this placement.
