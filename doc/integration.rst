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

Each interface is budgeted against the arrival of its clock at a reference register, the one nearest the mean arrival at the block's registers, with a 260 ps setup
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

Stall and broadcast nets
~~~~~~~~~~~~~~~~~~~~~~~~

The specification names the stall and the shift and weight broadcasts as the block's timing risks. On the
signed-off release 1.2 layout (runs/release_1_2.rst), at the slow corner on sign-off's extraction,
scripts/timing/stall_report.tcl (``make check-stall``) read:

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 12 22

   * - net
     - setup slack (ns)
     - worst-slack pin and path
     - transition (ns)
     - worst-transition pin
   * - ``stall`` (4 nets, 21 loads)
     - 1.551
     - ``fanout20171/A``, from ``u_detector.stall_reg/Q`` to ``u_line_buffer.g_bank[0].u_sram.u_macro/A_MEN``
     - 0.181
     - ``u_detector.cell_4901/A`` on net20152
   * - ``bcast_shift`` (451 nets, 2,923 loads)
     - 4.053
     - ``fanout18147/A`` on ``u_shift_gather.bcast_shift[3]``, from ``u_shift_gather.bcast_shift[3]_reg/Q`` to ``u_shift_gather.shift_a_bins[189]_reg/D``
     - 0.512
     - ``fanout18147/A`` on ``u_shift_gather.bcast_shift[3]``
   * - ``bcast_weight`` (55 nets, 295 loads)
     - 0.339
     - ``wire17369/A`` on ``bcast_weight[3]``, from ``u_shift_gather.bcast_weight[3]_reg/Q`` to ``g_lane[1].u_lane.product[15]_reg/D``
     - 0.360
     - ``fanout17366/A`` on net17351

The weight broadcast keeps 0.339 ns, 0.23 ns more than the block's worst path (+0.109 ns at the slow corner); the
stall and the shift broadcast keep more than 1.5 ns.

Clocks, resets and supplies
---------------------------

``clk`` and ``hclk`` are asynchronous to each other, and the block needs no phase relation between them. Each
enters at its south-edge pin into one ``sg13g2_buf_16`` beside the pin, so your clock driver sees one buffer input
and a short wire. Both resets assert asynchronously. Their minimum low times are given in the interface document's
resets section. The block retimes the release of ``rst_n`` internally, so ``rst_n`` needs no timing beyond the bound
of one ``core_clk`` period that the constraints give it. ``hresetn`` goes to the AHB-Lite slave's flops directly, so
you must release it on an ``hclk`` edge, within the 9.0 ns AHB-Lite budget. Hold ``scan_mode`` low in mission mode.
The tester raises it together with ``scan_en`` for shift, and it then bypasses the two synchronizers of ``rst_n``
(one on each clock), so that the tester drives every reset pin directly.

The block has one supply pair, VDD and VSS at 1.2 V, on its TopMetal1 straps. Connect every strap from your
TopMetal2 grid through TopVia2. The block's own static drop, with the supply taken at every strap, is given in
the README's targets table, and it is the share of the chip's 3% budget per rail that the block takes.

Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract, the netlist, the SPEF, the SDC of each mode and Liberty timing
models for the slow and fast corners, each model written in a session with one corner loaded. The block's power
pins are its TopMetal1 straps, and TopMetal2 is free for the chip grid.

Release 1.3
~~~~~~~~~~~

Release 1.3 adds the read-only register SAT_COUNT (interface description, registers) as a functional ECO on the
routed release 1.2 database. For release 1.3 you take the abstract, the timing models and the four boundary
constraint files from views_sat_count/ (``hpf.lef``, ``hpf_slow.lib``, ``hpf_fast.lib``, ``hpf_func_slow.sdc``,
``hpf_func_fast.sdc``, ``hpf_shift_slow.sdc`` and ``hpf_shift_fast.sdc``). The GDS, the netlist and the SPEF come
from the ECO's build, written by ``make sat-count-handoff`` into build/sat_count/handoff from the ECO's layout
(build/sat_count/flow/final.odb). The views are written and checked by the same steps as release 1.2's, which
are described below. Release 1.2's views stay in views/.

Compared with release 1.2's views, the timing models differ, and so do the boundary constraints, whose figures
include the clock arrivals at the reference register. The abstract differs only in its obstructions. Its pin
sections are identical, and the pin order and the outline are unchanged, because the ECO keeps the ports, the
pin shapes and the outline frozen. Your floorplan and the routes to the block's edge therefore need no change.
``make sat-count-chip-trial`` runs the chip-level trial described below on views_sat_count/.

The stall and broadcast figures above and the clock latency table below are release 1.2's. The clock arrivals
of release 1.3 are in build/sat_count/handoff/hpf_clock_latency.rst.

View files and pin order
------------------------

``make handoff`` writes the views into build/handoff from the routed database build/flow/final.odb and checks
them. Every session reads one corner only.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``hpf.gds``
     - the layout that sign-off reads, copied from build/flow/final.gds
   * - ``hpf.lef``
     - the abstract
   * - ``hpf.v``, ``hpf_pg.v``
     - the netlist without and with supply pins, fill cells left out
   * - ``hpf_slow.spef``, ``hpf_fast.spef``
     - the parasitics at slow_1p08V_125C and at fast_1p32V_m40C
   * - ``hpf_slow.lib``, ``hpf_fast.lib``
     - the timing models at the same corners
   * - ``hpf_func_slow.sdc``, ``hpf_func_fast.sdc``, ``hpf_shift_slow.sdc``, ``hpf_shift_fast.sdc``
     - the boundary constraints of each mode at each corner
   * - ``hpf_clock_latency.rst``
     - the clock latency inside the timing models
   * - ``pin_order.rst``
     - the pin order below
   * - ``lef_pins.txt``, ``liberty_check.txt``, ``sdc_check.txt``
     - the results of the checks on the abstract, the timing models and the boundary constraints

The abstract holds the outline, the 600 signal pins, and VDD and VSS as the TopMetal1 straps of the block
grid. Metal1 to Metal5 are obstructed over the whole outline except for a band of 2 um along the edges, in which
the block's own shapes are given, so that your router can reach each pin from outside. TopMetal1 carries only the
straps, and TopMetal2 is free for your grid, which joins the straps through TopVia2. Its check compares every pin
with the routed database and requires one spacing of free metal at the outer end of each pin.

Each signal pin carries the antenna figures of what its net reaches inside the block, from the kit's cell LEF.
An input gives ``ANTENNAGATEAREA``, the gate area of its port buffer, and an output gives ``ANTENNADIFFAREA``, the
diffusion of its driver. The diodes that the block's antenna repair put on edge nets add diffusion to either. The
figures name the pin's layer. The four pins that reach nothing (``htrans[0]`` and ``hwdata[31:29]``) carry none.
The check recounts every figure on the routed database and fails on a pin without them. The block's own wire
from each pin to its buffer is checked inside the block and is not given as partial metal area.

The abstract was read at a chip level by ``make chip-trial`` (runs/chip_trial.rst, outside CI). The trial places
the block in a 3396 x 1690 um chip with one ``sg13g2_buf_4`` beside each of its 600 pins, and OpenROAD routes every
net on Metal1 to Metal5 with no overflow and no detailed-routing violation, every pin reached. Two control nets
show that the router reads the antenna figures. A 400 um Metal3 output net passes only with the pin's
``ANTENNADIFFAREA``, and a 400 um Metal3 input net whose driver joins on Metal5 is flagged through the pin's
``ANTENNAGATEAREA`` and repaired by ``repair_antennas`` with diodes beside the pin. Your router's own antenna check
and repair therefore cover the nets that cross the edge. Note that OpenROAD counts a block pin's figures from the
pin's own layer and does not use the LAYER given with them. The trial draws no chip power grid over the block (no
TopMetal2 grid, no TopVia2 onto the straps), applies no chip constraints and runs no chip timing, DRC or LVS.

The timing models are written by OpenROAD's ``write_timing_model`` from the routed database with the parasitics
of their corner. These are extracted with the platform's rules, which hold one nominal model, and their
capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as in sign-off. The models are
timed from the functional constraints without their ``set_driving_cell``, so that each arc counts from an ideal
edge at the clock pin and from an undriven data pin. They contain no derate and no clock uncertainty, which you
apply at your level. ``scan_mode`` is held low and ``scan_en`` is left free, so ``scan_in``, ``scan_out`` and ``scan_en`` have arcs
and ``scan_mode`` has none. ``htrans[0]`` and ``hwdata[31:29]`` reach nothing inside the block and have no arcs. The
arcs of ``rst_n`` come from its bound of one ``core_clk`` period. The check times one input and one output of
each interface on the model and on the netlist with its parasitics at the same corner, and fails when a figure
differs by more than 10 ps. The comparison on the release 1.0 layout is in runs/liberty_check.rst.

The boundary constraints are written for each mode and corner by scripts/handoff/write_sdc.tcl. They hold only
standard SDC commands and source no other file. Sign-off counts each port budget from the clock arrival at one
reference register, the register whose arrival lies nearest the mean of all registers. It takes that register's
late (derated) arrival for every ``-max`` budget and its early arrival for every ``-min`` budget. The boundary
constraints state these arrivals as numbers from the routed block, so each ``-max`` input delay is the budget plus
the late arrival, each ``-max`` output delay is the budget less the late arrival, and the ``-min`` figures use the
early arrival alike. The header of each file names the reference register and both arrivals. The functional
files hold ``scan_en`` low, as sign-off does.

The check times every port on the hand-off netlist with its parasitics, once under the boundary constraints and
once under the block's own constraints in constraints/, in an STA session with one corner, and fails when any
port's worst setup or hold slack differs by more than 5 ps, or when a file holds a command that is no standard
constraint, such as ``source``.

Clock latency
~~~~~~~~~~~~~

The arcs include the block's clock tree. Each model gives the earliest and the latest arrival of its clocks at
the registers, and the port budgets count from the reference register's arrival, which lies near the mean (see
the boundary constraints above). The budgets therefore hold when your tree reaches ``clk`` and ``hclk`` that much
earlier than the registers that exchange data with the block.
hpf_clock_latency.rst gives the figures of each build. On the release 1.2 layout (runs/release_1_2.rst),
from scripts/handoff/latency_table.tcl, they were:

.. list-table:: Clock arrival at the registers, from the clock pin (ns)
   :header-rows: 1

   * - corner
     - clock
     - earliest
     - mean
     - latest
   * - slow_1p08V_125C
     - ``core_clk``
     - 0.939
     - 1.601
     - 1.722
   * - slow_1p08V_125C
     - ``hclk``
     - 0.441
     - 0.459
     - 0.477
   * - fast_1p32V_m40C
     - ``core_clk``
     - 0.423
     - 0.707
     - 0.789
   * - fast_1p32V_m40C
     - ``hclk``
     - 0.185
     - 0.191
     - 0.197

Test and reset budgets
~~~~~~~~~~~~~~~~~~~~~~

The functional constraints give the test and reset ports these budgets beside those of the interfaces above,
against the same reference arrival. ``scan_mode`` is held low in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - port
     - input delay
     - output delay
     - clock
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 3.5 ns
     - 3.5 ns
     - ``core_clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - 3.5 ns
     - 3.5 ns
     - ``hclk``
   * - ``scan_en``
     - 1.0 ns
     -
     - ``core_clk``
   * - ``rst_n``
     - at most 8.695 ns to the reset synchronizers, without a removal check
     -
     - none

In scan shift both clocks run at 40 ns, every port but the clocks and ``rst_n`` has 10 ns in and out, and
``rst_n`` is bounded to 20 ns.

Pin order
~~~~~~~~~

The tables below list the pins of each edge from the abstract, with their layer and the center of their shape.
Each bit ``img_in_data[i]`` enters at exactly the height (y) at which ``img_out_data[i]`` leaves, and
``img_in_valid`` at the height of ``img_out_valid``. ``make handoff`` fails when a pin lies off its planned edge
or an image bus pair is not at one height, and ``make pin-order`` copies the table of the build to
doc/pin_order.rst.

.. include:: pin_order.rst
