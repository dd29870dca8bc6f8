Brixham-HPF integration notes
=============================

These notes are for the owner of the chip level that places ``hpf``. The ports and the register map are in the
interface description.

Neighbors
---------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - neighbor
     - edge
     - ports
   * - sensor interface
     - west
     - ``sen_*``
   * - previous-frame DMA
     - west
     - ``prv_*``
   * - ambient-image pipeline
     - west
     - ``img_in_*``
   * - result consumer
     - east
     - ``res_*``
   * - output packer
     - east
     - ``img_out_*``
   * - AHB-Lite fabric, clock and reset control, test controller
     - south
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``

The sensor interface must send ``sen_frame`` with every frame start, and the DMA must number each companion frame
with the sensor frame that it serves and send companion frames only for frames that run with temporal pooling.
Neither neighbor needs to be reset with the block.

Timing budgets
--------------

Each interface is budgeted against the mean arrival of its clock at the block's registers, with a 260 ps setup
and 50 ps hold uncertainty. Every port is driven by an ``sg13g2_buf_4`` and loaded with 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - interface
     - input delay
     - output delay
     - clock
   * - ``sen_*``
     - 3.5 ns
     - 3.5 ns
     - ``core_clk``
   * - ``prv_*``
     - 4.3 ns
     - 4.3 ns
     - ``core_clk``
   * - ``res_*``
     - 3.9 ns
     - 3.9 ns
     - ``core_clk``
   * - ``img_in_*``, ``img_out_*``
     - 3.5 ns
     - 3.5 ns
     - ``core_clk``
   * - AHB-Lite and ``hresetn``
     - 9.0 ns
     - 9.0 ns
     - ``hclk``

The image bus takes exactly two ``core_clk`` cycles from port to port, and it is never stalled or reset.

Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract, the netlist, the SPEF, the SDC of each mode and Liberty timing
models for the slow and fast corners, each model written in a session with one corner loaded. They are made from
the signed-off database, which does not exist yet. The block's power pins are its TopMetal1 straps, and TopMetal2
is free for the chip grid.
