Brixham-HPF specification
=========================

Brixham-HPF pools the time-of-flight histograms of a 160 x 120 flash-lidar sensor. For every pixel it adds the
shifted and weighted histograms of the pixel's 3 x 3 neighborhood and of the same pixel in the previous frame,
finds the peak of the sum and sends one 48-bit result. The block ``hpf`` is hardened flat on IHP SG13G2 and
closed at 115 MHz at the slow corner (1.08 V, 125 C). Eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs hold the line
buffer. The ports, registers and responses are given in the interface description, and this page describes how
the block works.

Function
--------

A histogram has 32 bins of 14-bit saturating counts. For each histogram the ingest computes:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - value
     - definition
   * - peak p
     - the lowest index among equal maxima
   * - P
     - the count at p
   * - S
     - the sum of all 32 bins (19 bits)
   * - B
     - (S - P) >> 5, the background
   * - class
     - 0 when P <= B, otherwise min(15, L(P) - L(B))
   * - saturated
     - one of the bins equals 16383

L(v) is twice the position of the leading one of v + 1, plus the bit just below that one (0 when v + 1 is 1).
For example L(0) = 0, L(2) = 3 and L(16383) = 28. No divider is needed.

The pixel's record is its offset, p, class and saturated flag (22 bits). Each center c at (x, y) takes ten
sources: s0 is the center itself, s1 to s8 are the neighbors (x-1, y-1), (x, y-1), (x+1, y-1), (x-1, y),
(x+1, y), (x-1, y+1), (x, y+1) and (x+1, y+1), and s9 is the same pixel of the previous frame. For a source s:

* the shift is p_s - p_c,
* the distance is (offset_s + p_s) - (offset_c + p_c),
* the weight is WEIGHT[(class_s - class_c) mod 32], a 5-bit value in sixteenths,
* the weight is 0 instead when the shift or the distance is more than 15 in magnitude, when the source lies
  outside the frame, or when s9 is taken and the frame runs without temporal pooling.

Bin j of the shifted source is bin j + shift of the source, or 0 when j + shift lies outside 0 to 31, so the
source's peak lands on the center's. The ten products of count and weight are summed exactly into 23-bit bins.
The largest possible sum is 10 x 16383 x 31 = 5,078,730, which is below 2^23. The detector takes the lowest
index k of the largest sum V, and sets detected when V is at least THRESHOLD. The result word is given in the
interface description.

A weight of 0 forces its product to 0 by masking, so SRAM words that were never written never reach a sum.

The reference model (model/hpf_model.py) implements this section and the frame rules below bit for bit. It writes
the test cases in tests/cases.

Frames
------

A frame is W x H pixels, with W from 3 to 160 and H from 3 to 4095. The sensor ingest samples FRAME_SIZE,
TEMPORAL_EN and the frame number when it takes the frame's first beat, and stores them as a frame descriptor.
Two descriptors are kept, one for the frame whose centers are running and one for the frame being written.
The previous-frame ingest counts companion histograms against the same descriptor, so a FRAME_SIZE write cannot
make the two ingests disagree about a frame.

Weights and the threshold are taken when the frame's first center reaches the control stage. The working weight
table switches then, and the threshold travels down the pipeline with each center, so the last centers of a
frame still use their own frame's values while the next frame starts.

The previous-frame stream is paired with the sensor frames by frame number, as the interface description gives.
After a core reset, or a resynchronization that skips a frame on one stream, the streams are paired again at the
next frame that both of them start, and a companion frame that is too old is discarded.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - function
   * - ``hpf_ingest``, ``hpf_peak_finder``
     - beat assembly, hold register and record for both streams, frame synchronization, frame descriptors,
       previous-frame pairing
   * - ``hpf_line_buffer``
     - slot sequencer, the eight SRAMs behind ``hpf_sram``, capture registers
   * - ``hpf_shift_gather``
     - source multiplexer, previous-frame source register, control stage, two-stage 448-bit shifter
   * - ``hpf_weight_table``
     - working weight table, 32 entries of 5 bits
   * - ``hpf_lane``
     - 14 x 5 multiply and 23-bit accumulate for two bins, 16 instances
   * - ``hpf_detector``
     - lane control, argmax, threshold, result word, output register, the stall register
   * - ``hpf_ahb_regs``
     - AHB-Lite slave, request and acknowledge handshake, registers
   * - ``hpf_image_pipe``
     - two unreset stages of the image bus
   * - ``hpf_sram``, ``hpf_clock_gate``, ``hpf_sync``, ``hpf_reset_sync``
     - wrappers of the SRAM, the clock gate cell, the two-flop synchronizer and the reset synchronizer

Size
~~~~

The plan estimated about 32,000 placed cells. The frozen RTL synthesizes to 37,775 cells without buffers and
ties, 7,252 of them flops, and the lanes and the ingest take more than half. The counts below come from
scripts/cell_counts.tcl on the synthesized netlist. Placement keeps every unit's count and adds about 5,300
buffers. Each flop without a reset needs a tie-high, and tie cells are shared by up to eight loads within 40 um,
which brings them from 8,173 to about 1,240. The function was neither padded nor cut to meet the estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - unit
     - cells
   * - ``u_ingest``, both peak finders included
     - 9,496
   * - ``u_line_buffer``
     - 1,113
   * - ``u_shift_gather``, weight table excluded
     - 6,920
   * - ``u_weight_table``
     - 465
   * - ``g_lane[*]``, 16 lanes
     - 12,704
   * - ``u_detector``
     - 5,347
   * - ``u_ahb_regs``
     - 1,469
   * - ``u_image_pipe``
     - 258
   * - top level
     - 3
   * - total without buffers and ties
     - 37,775

Release 1.2's RTL, with the ingest's assembly and hold registers gated (Power, clock gating), synthesizes to
35,856 cells without buffers and ties: ``u_ingest`` 7,486, since the gated registers have no load enable of their
own, ``u_line_buffer`` 1,108, ``u_shift_gather`` 6,919, ``u_weight_table`` 465, the lanes 12,704, ``u_detector``
5,389, ``u_ahb_regs`` 1,524, ``u_image_pipe`` 258 and the top level 3 (scripts/cell_counts.tcl on the
synthesized netlist and placed database of the tenth release 1.2 layout's run, runs/power_recovery.rst).

These counts are those of release 1.2 and earlier. Release 1.3 adds the read-only register SAT_COUNT, which the
interface description (doc/interface.rst) specifies, as a functional ECO on the routed release 1.2 layout. The
ECO adds 40 flops in ``u_ahb_regs`` and replaces the input cones of the registers that it rewires, and its cell
counts are in runs/eco_sat_count.rst.

Line buffer
~~~~~~~~~~~

Seven SRAMs hold three sensor rows of 160 histograms side by side, one beat each, and the eighth holds the
records. The address of a pixel is slot x 160 + x, so 480 of the 512 words are used. The row slot is the running
count of rows written, modulo 3. It is cleared by reset and never at a frame start, because with a height that is
not a multiple of 3 the next frame's first row would otherwise overwrite rows that the last centers still read.

Each center takes a slot of ten source steps, which are the nine reads and one write of the single-port banks. The
package parameter ``LANES`` sets the length of a step. With 32 lanes a step is one cycle. With 16 lanes, which the
block is built with, a step is two cycles: each lane multiplies bin i of a source in the first cycle and bin i + 16
in the second, into two accumulators, so a slot takes 20 cycles. The write
stores the newest pixel in all eight SRAMs at once. The nine reads fetch the center first, then its eight
neighbors, each as a full 448-bit histogram and its record. A neighbor outside the frame is not read, and its
weight is 0. The previous-frame histogram enters the shifter in the step after the ninth read, so the lanes take
one source every step. A slot that has a write but no center takes one step, which fills the buffer quickly.

A center runs once all its in-frame neighbors are written and, with temporal pooling, its previous-frame
histogram is held. A pixel is written once no center still needs the pixel that it overwrites, which in the
running row count is the center one column to the right, two rows up. Both rules point back in raster order, so
they cannot deadlock, and the last row of a frame drains without further input.

Throughput
~~~~~~~~~~

The steady rate is one pixel every slot. With 16 lanes that is 20 cycles, or 5.75 Mpixel/s at 115 MHz, against
the sensor's peak of 4.8 Mpixel/s (160 x 120 at 250 frames/s). With 32 lanes it would be ten cycles and
11.5 Mpixel/s. The lane count was chosen from the first synthesis and placement: the block came to 48,358
placed cells without buffers and ties with 32 lanes and 38,923 synthesized with 16, so 16 lanes come nearer the
planned 32,000. The specification accepts 20 cycles a pixel with 16 lanes.
In the steady state each slot writes one pixel and runs one center.
The write pointer leads the centers by one row and two pixels, and that lead carries across frame boundaries, so
a frame boundary costs no slot. The ingest keeps an assembly register and a hold register for each stream, so the
next histogram arrives while the last waits for its slot, and a released hold register is valid again within
four cycles.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - work
   * - read
     - SRAM address and enables registered
   * - capture
     - SRAM outputs into registers at the SRAM pins, with no logic in between
   * - control
     - shift, distance, gate and weight lookup against the center's record, registered one cycle earlier;
       source multiplexer
   * - shift A, shift B
     - barrel shifter over 448 bits, range -15 to +15, in two stages
   * - multiply
     - 14 x 5 product for each lane, of the bin that the step selects
   * - accumulate
     - 23-bit add in one cycle, the first source of a center loads instead of adding
   * - detect
     - argmax over 32 sums in pipelined stages, threshold, result word
   * - output
     - output register to ``res_*``

The SRAM clock-to-output is 6.4 to 6.7 ns at the slow corner, so its outputs feed only the capture registers.
With the 5% derate, 260 ps of uncertainty and the scan flop's setup, about 1.0 ns is left for the wire and for
any lateness of the SRAM clock against the capture registers' clock.

Stall and broadcast
~~~~~~~~~~~~~~~~~~~

The register ``stall`` is set in the cycle after ``res_valid`` is high while ``res_ready`` is low. It freezes
every pipeline register, accumulator, the sequencer and the SRAM enables in that cycle. A stall therefore comes
only while a result is waiting, and the first result leaves whatever the receiver does with ``res_ready``.
A result is written into the output register only in a cycle without the stall. In that cycle the register was
either empty or emptied by the receiver one cycle before, and results come at least one slot apart, so one
register is enough where the plan had a buffer of two entries. A hold register is released only in a cycle
without the stall, so no histogram or result is lost or repeated
at the edges of a stall. The ingests keep taking beats while they have room, and the image bus never stalls.

Register banks sit behind clock gates whose enables include the stall, so the stall drives 69 gate
enables and the eight SRAM enables rather than thousands of flop enables. The control stage's shift select
(``bcast_shift``) reaches all 448 shifter bits, and the weight (``bcast_weight``) reaches every lane. These nets
keep their names so that the hand-off report can give their slack and transition.

Registers and clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on ``hclk``. Its flops take ``hresetn`` directly, so the first transfer after the release
is answered. Every register lives in the core domain. The slave reaches it over a four-phase request and
acknowledge handshake, each direction through a two-flop synchronizer. Address, direction and write data are
held in registers without reset, loaded only when a transfer opens, and the core's read data register is also
without reset, loaded only when the core executes a read. A reset on one side therefore never lets the other side
act on half-cleared data. The core acts on a rising request only after it has seen the request low since its
own reset, so a request left high across a core reset is never carried out. A synchronized copy of the core reset
lets the slave answer ERROR while the core is in reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - port
     - period
     - loads
   * - ``core_clk``
     - ``clk``
     - 8.695 ns
     - 7,174 flops, 89 clock gates and the eight SRAMs, entering at the south edge
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - 78 flops near the AHB-Lite pins

The clocks are asynchronous. Only the handshake signals and the reset synchronizers cross between them.

Clock tree
~~~~~~~~~~

The flow builds both trees with its own script (flow/clock_tree.tcl) rather than the stock tree builder, which
gave the core clock 15 to 22 levels and 3.1 ns of insertion at the slow corner. Clock nets route on Metal4 and
Metal5 only, so that they stay off the crowded lower layers and cross the channels' mouths above the SRAM data.
The builder, the timing repairs and every stage's estimates use the RC of those two layers
(``set_wire_rc -clock -layers {Metal4 Metal5}``), and the global route's arrivals then lie within 0.08 ns of the
tree's own estimate.

The tree is built from the registers up. Registers are grouped at most eight to a leaf by splitting them at
the median of the longer side of their spread, until each group also lies within 200 um (half perimeter), so
that the sparse registers behind a wide clock gate do not make slow leaves. Leaves and the nodes above them are
grouped eight to a buffer, and a node left alone at its level passes up without a buffer of its own. A repeater
goes on any branch longer than 1,600 um, and on any branch longer than 600 um of a net with several loads, since
that net's driver carries the wire to all of them. The top buffer sits beside the ``clk`` pin, and each of its branches
gets an ``sg13g2_buf_16`` driver of its own there, so that every long trunk wire has a whole driver behind it.
No clock net has more than eight loads. A clock gate's registers get their own subtree first, and the gate then
joins the main tree at the level of that subtree's top, placed beside the buffer that it drives, so that gated
and free registers are balanced as one tree. Registers in a channel between two SRAMs are collected into a
subtree that ends at the channel's mouth, so that no clock net crosses an SRAM.

Every clock net that spans 400 um or more (half perimeter of its pins) is routed at 0.4 um width and 0.42 um
spacing on Metal4 and Metal5, twice the layers' minimum, by a non-default rule that the later stages keep. The
extraction of a routed layout reads Metal5 clock wires at about 1.2 ohm and 0.17 fF a micron, against the
0.68 ohm and 0.09 fF that the platform's layer figures give the estimates, so a long minimum-width clock wire is
slower than the tree builder sees; the wider wire halves its resistance without the stage delay of a repeater.
A diode stands beside every load of these nets from the tree stage on, so that the antenna repair after
routing does not reroute them. The rule is taken off the nets once they are routed, before the antenna repair
and the closure ECO, whose incremental routing otherwise drops segments of such nets; the wide wires stay.

Each clock buffer is then sized from ``sg13g2_buf_2`` up until the slew at its loads is within 0.14 ns at the slow
corner for a leaf and 0.08 ns for the trunk. Where an ``sg13g2_buf_16`` still leaves its loads over 0.12 ns, on a
net whose several loads spread over hundreds of microns, half of the loads, those at one end of the longer side of
their box, move to a second ``sg13g2_buf_16`` beside the driver on the same input net, and the tree is sized
again. Where the driver hangs on a clock gate's output, which cannot drive a second large input (156 against 87 ps
at typical), or on a net that already has eight loads, the driver keeps its place and drives two new
``sg13g2_buf_16`` instead, one for each half. Such nets' routed slews read up to 1.35 times the estimate: on the
seventh release 1.2 layout one of them, eight loads over 856 um, read 144 ps at slow in the tree stage and 152 ps
at typical once routed, over the 150 ps target (runs/power_recovery.rst). After legalization the builder reads
each branch's latest register arrival at the slow corner and inserts ``sg13g2_buf_2`` cells of about 0.11 ns each
at the top of every early branch until it ends within 0.13 ns of the target. The target is the latest register
arrival that the tree gives without its balancing cells, read again in every round, since a delay cell's small
input unloads the net above it and speeds up the branches beside it (0.07 ns on the latest branch in the first
round). A later round takes a delay cell back where its branch has come to end more than 0.03 ns past the target.

The tree stage estimates clock wires by class, as they will be routed: a net of 400 um or more, which gets the
wide rule, at 0.7 ohm and 0.127 fF a micron, and every other clock net at 1.6 ohm and 0.19 fF a micron, where
the platform's layer figures give 0.66 ohm and 0.126 fF. The figures reproduce the wire delays that the
extraction of a routed tree reads: the short nets' pins climb to Metal4 and the nets detour, and the wide nets
have half the resistance. With one figure for both classes, the stage read a routed tree's registers 0.081 ns
late on average and its latest register without balancing cells 0.16 ns late, and balanced every early branch up
to that figure; by class it reads them 0.017 ns early on average, with a standard deviation of 0.034 ns
(runs/power_recovery.rst, seventh attempt). The balancing still works on placement estimates, so the closure ECO
(flow/eco.tcl) balances once more on the routed and extracted tree, by sizing the tree's buffers rather than by
taking cells out, since sizing changes no wire and the timer reads each trial on the extracted parasitics
exactly. At each step it takes the latest register at the slow corner, tries every larger size of each tree
buffer on that register's clock path where the larger cell fits in free sites within 40 um of the buffer, and
keeps the one that ends the latest register earliest without taking the earliest register below where it was;
where none helps, it tries the smaller sizes of the buffers beside the path, which unload the nets that the path
shares with them. Where the skew is still over, it tries the smaller sizes of the buffers on the earliest
register's path, to start that register later. A smaller size must keep its loads' slew within 0.20 ns at slow,
and only buffers whose nets span at most 300 um are resized, since a long clock net routed again in the finished
layout came back up to 640 um longer. It stops once the skew is within 0.25 ns and the latest register within
1.95 ns, each 0.05 ns inside its target. The resized buffers' nets are then routed again, any of 400 um or more
under the wide rule, before the ECO's timing repairs, and a further ECO round, up to three in all, runs where
the extracted result is still outside those two figures. A net routed again in the finished layout comes out
longer than it was, so the ECO leaves every other clock net's wire as it is.
The router can still move another net's wires, a clock trunk's among them, and on the ninth release 1.2 layout
it opened one that it had not been asked to route without reporting it. Each ECO round therefore extracts its
routed result and reads every net's connectivity on that extraction (flow/open_nets.tcl): a driver whose
parasitics reach only some of its loads, or a net with loads and no wires, is open. Such a net is routed again
from its guides, once, and the result written and extracted again; a net still open stops the ECO. ``make
open-nets`` runs the same check on any database with a SPEF extracted from it.

Each SRAM's clock pin hangs on the input net of its own capture bank's clock gate. The SRAM is therefore clocked
ahead of its capture registers by the gate and the gate's subtree, about 0.65 to 0.77 ns at the slow corner, and
this is the one intended skew. It adds to the read path's setup margin and takes nothing from its hold, since
the SRAM's clock-to-output is over 2 ns even at the fast corner. A separate macro tree could part from the
register tree by over a nanosecond.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - at
   * - skew between the registers of one clock
     - 0.30 ns
     - each corner, both modes, SRAM clock pins excluded
   * - insertion delay, clock pin to register
     - 2.00 ns
     - slow corner
   * - clock-pin slew
     - 150 ps
     - typical corner, every pin of the tree

The skew target spends 3.5% of the core clock period. At the fast corner the tree's delays are a little under
half of those at the slow corner, so 0.30 ns at slow leaves about 0.15 ns between the registers of a scan link,
whose own Q-to-SCD delay is about the same, and the hold repair then needs at most one delay cell on such a link.
Consecutive flops of a scan chain are linked along the leaves after the tree is built, so that most links share
a leaf and see no skew at all. The insertion target follows from the tree's depth, about nine cells of 0.13 to
0.15 ns at the slow corner from the south edge to the farthest register, and it keeps the derated, unshared part
of any two registers' clock paths within about 0.1 ns. The project's own clock check (:doc:`checks`) holds the
routed, extracted trees to these targets and fails ``make signoff`` where a figure is over.

The slew target is the sign-off command's own bar for clock pins (``clock_slew_ps`` in ``signoff help limits``),
which is defined at the typical corner. Neither the requirements nor the locked limits give a clock slew, and
the SDC bounds every pin to 1 ns with no ``set_max_transition -clock_path`` limit, so no clock slew limit applies
at the slow or fast corner. Sign-off reads the registers' clock pins only. The project's check holds every pin of
both trees to 150 ps at typical, buffers, gates and diodes included, and would hold them at every corner to a
clock-path limit if the SDC set one. The builder sizes the tree on its slow-corner slews (above), and the routed
tree reads higher at slow than at typical, because at 1.08 V and 125 C each driver gives less current into the
same wire and pin load. The kit's tables put slow slews at about 1.5 times the typical ones.

The release 1.2 record run (one clean ``make signoff SIGNOFF_FLAGS=--record`` of 5e0ecf4) read the following
worst slews with ``check-clock-skew`` over the 11,104 pins of both trees, on sign-off's extracted parasitics.
The figures are the same in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - corner
     - worst slew
     - pin
     - limit
   * - slow, 1.08 V, 125 C
     - 196.9 ps
     - ``u_ingest.prv_hold_hist[177]_reg/CLK``
     - none
   * - typical, 1.20 V, 25 C
     - 136.8 ps
     - ``u_ingest.u_sen_hold_gate.u_gate/CLK``
     - 150 ps
   * - fast, 1.32 V, -40 C
     - 112.8 ps
     - ``u_ingest.u_sen_hold_gate.u_gate/CLK``
     - none

On the same build sign-off's clocks check read 117.0 ps at typical over the registers' clock pins, also at
``u_ingest.prv_hold_hist[177]_reg/CLK`` (the release run at 4ea905a reports the pin).

``rst_n`` reaches the core through ``hpf_reset_sync``, which asserts at once and releases after two ``clk`` edges.
The core never uses ``hresetn``. In scan mode both reset synchronizers are bypassed.

Scan and test
-------------

Every flop is a scan flop. There are 17 chains, 16 on ``core_clk`` and one on ``hclk``, stitched by placement.
No chain ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind ``hpf_clock_gate``,
with ``scan_en`` on their test enable. In the shift mode both clocks run at 40 ns, ``scan_mode`` bypasses the
reset synchronizers and the SRAM enables are held low.

Floorplan
---------

The outline is a 1.5:1 rectangle whose core holds the synthesized cells, counted with scan flops, and the eight
SRAMs at 52% utilization. Each SRAM is 784.48 x 191.34 um (150,102 um2), so the SRAMs take 1.20 mm2. About
0.66 mm2 of cells gives a core near 2,320 x 1,545 um. The outline is fixed at RTL freeze from the first
synthesis and never grows.

The SRAMs stay unrotated, because their power pins are vertical Metal4 rails that the horizontal Metal5 straps
must cross. They form two columns flush with the north, west and east core edges, SRAMs 0 to 3 on the west and
4 to 6 with the record SRAM on the east. In each column two pairs face each other pin to pin (upper SRAM R0,
lower MX) across a channel of about 120 um, which holds the capture registers, the ties and the hold buffers.
A gap of about 100 um between the pairs carries the image bus, so each column is 4 x 191.34 + 2 x 120 + 100, about
1,105 um tall. The channels open into the spine between the columns, about 750 um wide, which holds the shift
gather, the source control, the weight table and the stall and broadcast drivers. The band south of the
columns, about 440 um tall, holds the ingest on the west, the lanes below the spine in bin order, the detector
and output register on the east and the AHB-Lite slave at the south edge.

About 280 nets leave each channel at its mouth, on Metal3 and on Metal5, which also runs over the neighboring
SRAM. The 448-bit read thus runs along the channels into the spine, and the image bus crosses the spine on
Metal5 and Metal3 at the gap's latitude, with stage one in the west gap and stage two in the east gap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edge
     - pins
   * - west
     - ``sen_*`` and ``prv_*`` on the band's part, ``img_in_*`` at the gap's latitude
   * - east
     - ``res_*`` on the band's part, ``img_out_*`` at the gap's latitude
   * - south
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn`` and the scan ports

Signals route on Metal1 to Metal5. The block grid uses Metal1 rails, Metal5 straps, densest over the SRAMs where
they cross the SRAM rails, and TopMetal1 straps, which are the block's power pins. TopMetal2 is left to the chip.
Static IR drop must stay within 3% on each rail.

Power
-----

The SRAMs take about 69 pJ a read and 80 pJ a write at the typical corner. At full rate each SRAM makes nine reads
and one write in a slot. With ten-cycle slots the eight take 8 x 115 MHz x (0.9 x 68.9 + 0.1 x 80.0) pJ, about
64 mW, and with the 20-cycle slots of 16 lanes half that, about 32 mW. The logic
and clock are estimated at about 40 mW until the first power run on the sign-off workload.

Sign-off put release 1.0 at 80.1 mW at the typical corner on the workload's activity: 26.4 mW in the SRAMs,
26.1 mW in the registers, 15.6 mW in the clock network, 12.0 mW in the combinational logic and 0.02 mW of
leakage. The block must take at most 68 mW on the same workload, 15% below release 1.0. The figure is derived
from that split and an estimate of each saving:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - part
     - release 1.0 (mW)
     - saving, estimated
   * - SRAMs, nine reads and one write a pixel
     - 26.4
     - none, the architecture's
   * - clock tree buffers, every leaf an ``sg13g2_buf_8``
     - 15.2
     - 5.5, buffers sized to the slew their loads need
   * - ingest registers, clocked every cycle
     - 9.0
     - 5 to 6, assembly and hold gated (below)
   * - long-wire repeaters, sized with a 40% slew margin
     - 5.3
     - 2.3, margin set by net class and repeaters downsized
   * - the rest
     - 24.2
     - none counted

The savings add up to about 13 mW, so the 68 mW target leaves about 1 mW for the estimates' error. The
savings were estimated with the flow's own power report on the workload's activity, which reads about 6.6%
above sign-off on release 1.0 and is used for differences only (runs/power_recovery.rst).

Sign-off measured the gated ingest and the power-sized tree at 62.48 mW on the second release 1.2 layout and
62.52 mW on the fourth (runs/power_recovery.rst): 26.37 mW in the SRAMs, 19.05 mW in the registers, 7.18 mW in
the clock network, 9.93 mW in the combinational logic and 0.01 mW of leakage on the fourth. The flow's estimate
of the second layout's tree stage read 6.3% above its sign-off figure. The seventh layout, whose tree meets the
insertion and skew targets, read 63.11 mW (clean clone of 561d48a): 26.37 mW in the SRAMs, 19.05 mW in the
registers, 7.75 mW in the clock network, 9.94 mW in the combinational logic and 0.01 mW of leakage.
Release 1.2 (runs/release_1_2.rst) reads 62.94 mW, 21% below release 1.0: 26.37 mW in the SRAMs, 19.05 mW in the
registers, 7.55 mW in the clock network, 9.97 mW in the combinational logic and 0.01 mW of leakage.

Clock gating
~~~~~~~~~~~~

The register banks of the pipeline and of the ingest are clocked through ``hpf_clock_gate``, and each gate's
enable is the load condition of its bank. The gated registers have no load enable of their own, so a gate that
stays open changes what the bank holds. Every gate takes ``scan_en`` on its test enable, so every gate is open
in scan shift. The gates of the pipeline banks include the stall in their enables, as described under Stall and
broadcast.

The ingest's assembly registers are gated by beat slot and its hold registers by pixel. For each stream the
ingest has ten gates (``u_ingest.g_sen_bank[k].u_sen_bank_gate`` and ``u_ingest.u_sen_hold_gate``, for
example, and the same with ``prv`` for the previous-frame stream):

.. list-table::
   :header-rows: 1
   :widths: 30 44 13 13

   * - registers
     - enable
     - sensor flops
     - previous-frame flops
   * - assembly bank k (beat k), k = 0 to 6, with the offset in bank 0 and the row-end flag in bank 6
     - ready high and the beat count at k
     - 461
     - 460
   * - assembly record (peak, class, saturated)
     - the peak finder's record is valid, and the histogram is neither copied nor waiting in the hold
     - 10
     - 9
   * - hold (histogram, offset, row-end flag)
     - copy: the assembly is full and the hold is empty
     - 461
     - 460
   * - hold record
     - copy of an assembly whose record is known, or a record for a copied histogram that was still waiting
       for it
     - 10
     - 9

The counts are those of the synthesized netlist, where the flags that nothing reads are removed. A bank is
clocked in every cycle in which ready is high and its beat is the expected one, whether or not a beat is taken.
Ready is raised only where the assembly has room, so only a free bank is overwritten, and the last load before
the beat count advances holds the beat that was taken. The sensor's position flags load with bank 6, because
the pixel counters change only when the last beat is taken. The hold's gate opens only for a copy into an
empty hold, so a hold register that waits through a stall sees no clock edge.

Every ingest gate enable is decoded from registers of ``core_clk`` through a few gates: ready,
the beat count, the full flags of assembly and hold, and the peak finder's record valid. The stream inputs
never reach an enable, so an enable settles early in the cycle, and the gate's latch, which is transparent
while the clock is low, keeps any glitch off the gated clock. None of the gated registers has a reset. The
registers with an asynchronous reset (beat and pixel counters, ready, the frame descriptors, full and valid
flags and status, 149 flops in all) stay on the free clock, since their enables come from the valid inputs or
they change every cycle. After a core reset every ingest gate is closed, because ready is low and assembly and
hold are empty, and nothing reads a gated register before it has been loaded. The two peak finders (479 flops)
take a beat in every cycle and are not gated.

Verification
------------

The testbench (tb/hpf_tb.sv) is self-checking. It reads the stimulus and expected results that the model writes
into tests/cases and checks every result bit-exact and in order, under random input gaps and random
backpressure. The workload run streams full-rate frames with temporal pooling and no backpressure, and prints
``FIGURE cycles_per_pixel``, the cycles between the first and last result divided by the results less one. The
specification's goal is at most 20 with 16 lanes, which the workload meets at 20.00 (10.00 with 32). Resets are tested
alone, together, at their minimum length, in mid-traffic,
from random start states, in each cycle of a register transfer and with an access in the first cycle after each
reset ends.
