Brixham-HPF interface
=====================

This page gives everything that can be seen at the ports and registers of ``hpf``. You can verify the block from
it alone. The function that produces each result is defined in the specification, section Function.

Ports
-----

Every output is driven from a flop. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite fabric clock, 50 MHz, asynchronous to ``clk``; it may stop while no transfer to the block is open
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously and released on an ``hclk`` edge
   * - ``sen_valid``
     - in
     - 1
     - ``clk``
     - sensor beat valid
   * - ``sen_ready``
     - out
     - 1
     - ``clk``
     - sensor beat accepted
   * - ``sen_data``
     - in
     - 64
     - ``clk``
     - beat k of a histogram carries histogram bits 64k+63 to 64k
   * - ``sen_offset``
     - in
     - 12
     - ``clk``
     - zoom-window offset of the histogram, sampled with its first beat
   * - ``sen_sof``
     - in
     - 1
     - ``clk``
     - high only on the first beat of a frame's first histogram
   * - ``sen_frame``
     - in
     - 4
     - ``clk``
     - frame number, sampled with the beat that carries ``sen_sof``
   * - ``prv_valid``, ``prv_ready``, ``prv_data``, ``prv_offset``, ``prv_sof``
     - 
     - 
     - ``clk``
     - previous-frame stream, in the same format as the sensor stream
   * - ``prv_frame``
     - in
     - 4
     - ``clk``
     - number of the sensor frame that this companion frame serves, sampled with ``prv_sof``
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result accepted
   * - ``res_data``
     - out
     - 48
     - ``clk``
     - result word, see Result word
   * - ``img_in_valid``, ``img_in_data``
     - in
     - 1, 128
     - ``clk``
     - intensity-image bus from the ambient-image pipeline
   * - ``img_out_valid``, ``img_out_data``
     - out
     - 1, 128
     - ``clk``
     - the same bus to the output packer, exactly two cycles later
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode: bypasses the reset synchronizers and holds the SRAM enables low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - scan chains 0 to 15 on ``clk``, chain 16 on ``hclk``

``scan_en`` and ``scan_mode`` must be low in functional operation.

Streams
-------

All three streams use valid/ready. A beat is transferred at a rising edge of ``clk`` where valid and ready are
both high. The sender must hold valid and the data stable until the transfer, and it may insert any number of
idle cycles. The receiver may raise ready before or after valid. The block can look at a beat's data while its
ready is low, and it uses that on the previous-frame stream to compare frame numbers.

A histogram is seven beats. Its 32 bins of 14 bits occupy 448 bits, with bin i in bits 14i+13 to 14i, so bins
straddle beats. ``sen_offset`` and ``sen_frame`` are read only on the beats named above. The sensor sends the
frame's pixels in raster order. The previous-frame stream carries, for each frame that runs with temporal pooling,
one companion frame of the same size in the same order, numbered with the sensor frame that it serves. The DMA
must send companion frames only for frames that run with temporal pooling.

``sen_ready`` and ``prv_ready`` are low while the core is in reset, while ENABLE is low, and while the ingest
has no room. The readies follow ENABLE one ``clk`` cycle after the write takes effect. The ingest takes one beat a
cycle while it has room for a histogram in assembly and one in its hold register. At the start of a frame the
sensor ingest also waits for a free frame descriptor (two are kept).

``res_ready`` is used in the cycle of the transfer to empty the output register. The block stalls its
pipeline for one cycle after each cycle in which ``res_valid`` is high and ``res_ready`` is low. A receiver may
wait for ``res_valid`` before it raises ``res_ready``.

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 12:0
     - range bin, the center's offset plus the index k of the pooled peak
   * - 35:13
     - V, the pooled peak value (exact sum)
   * - 36
     - detected, V at least THRESHOLD
   * - 37
     - first pixel of a frame
   * - 38
     - last pixel of a row
   * - 42:39
     - number of sources with a nonzero weight, 0 to 10
   * - 46:43
     - class of the center
   * - 47
     - center saturated, one of its bins equals 16383

Every pixel that the sensor ingest takes yields exactly one result, in raster order.

Frame synchronization
---------------------

After a core reset, and whenever the beat that the count makes a frame's first arrives without sof, an ingest
discards beats until one arrives with sof and takes it as beat 0 of pixel 0. A sof on any other beat is ignored.
Every discarded beat and every ignored sof sets the stream's sync error in STATUS, also after a core reset.

The sensor ingest samples FRAME_SIZE, TEMPORAL_EN and ``sen_frame`` when it takes a frame's first beat. Both ingests
count that frame's histograms against the same sample.

For a frame that runs with temporal pooling, the previous-frame ingest compares the frame number n on the next beat
that carries ``prv_sof`` with the frame's own number f. Let d be (n - f) mod 16.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - d
     - outcome
   * - 0
     - the companion frame is taken for the frame
   * - 8 to 15
     - the companion frame is older: its beats are discarded up to the next sof, PRV_SYNC_ERR is set, and the
       comparison repeats
   * - 1 to 7
     - the companion frame is newer: the frame runs without temporal pooling, the beat is kept for a later frame,
       and PRV_SYNC_ERR is set

A frame that runs without temporal pooling neither waits for nor takes previous-frame histograms. A frame that runs
with temporal pooling waits for its companion, so the DMA must in the end send either that companion or a newer
one.

Registers
---------

The registers are reached over AHB-Lite. Only 32-bit accesses (``hsize`` = 2) to word-aligned addresses are
allowed. Unused bits read 0.

The table gives the register map of release 1.3. Release 1.2 lacks SAT_COUNT and answers an access to 0x018 with
ERROR, as it does for any unmapped address. The ID value is the same in both releases, so firmware that must run on
either can tell them apart only by the response to a read of 0x018.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x48504601
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - bit 0 ENABLE, bit 1 TEMPORAL_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - bit 0 BUSY (RO), bit 1 SEN_SYNC_ERR, bit 2 PRV_SYNC_ERR (write 1 to clear)
   * - 0x00C
     - FRAME_SIZE
     - RW
     - 0x007800A0
     - bits 7:0 WIDTH (3 to 160), bits 27:16 HEIGHT (3 to 4095); other bits are ignored on a write
   * - 0x010
     - THRESHOLD
     - RW
     - 0x00000000
     - bits 22:0, detection threshold
   * - 0x014
     - FRAME_COUNT
     - RO
     - 0x00000000
     - frames whose last result has been taken from ``res_*``, wraps
   * - 0x018
     - SAT_COUNT
     - RO
     - 0x00000000
     - bits 19:0 COUNT (saturated results of the last counted frame), bits 31:24 FRAME (FRAME_COUNT bits 7:0)
   * - 0x020 + 4j
     - WEIGHTj, j = 0 to 7
     - RW
     - 0x10101010
     - entry 4j+n in bits 8n+4 to 8n, for n = 0 to 3

The weight entry for a source is selected by (class of the source - class of the center) mod 32. Entries are in
sixteenths. BUSY is high from the first rising edge of ``clk`` after the one that takes the last beat of a sensor
pixel until the edge that takes that pixel's result from ``res_*``. Previous-frame histograms do not set it.
ENABLE low closes both input streams and nothing else, so the pipeline drains.

SAT_COUNT gives the number of saturated centers in a frame, and the laser power control in the firmware reads it
once a frame. A result is counted when it is taken from ``res_*`` (``res_valid`` and ``res_ready`` high) with bit 47
set. A result that waits under backpressure is not counted until it is taken. FRAME_COUNT and SAT_COUNT are updated
together at the first rising edge of ``clk`` after the one at which a frame's last result is taken. FRAME_COUNT then
counts the frame, and SAT_COUNT takes the frame's count as COUNT and the new bits 7:0 of FRAME_COUNT as FRAME. The
register holds until the next frame's update, and FRAME tells you which frame COUNT belongs to. Read FRAME from
SAT_COUNT rather than from FRAME_COUNT, because an update can fall between two separate reads. The largest frame
(160 x 4,095) has 655,200 results, which COUNT holds without overflow. ENABLE low does not stop the count, and the
results that drain are counted with their frame.

Settings take effect at fixed points of a frame:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - used by a frame from
   * - FRAME_SIZE, TEMPORAL_EN
     - the value in force when the sensor ingest takes the frame's first beat
   * - WEIGHT0 to WEIGHT7, THRESHOLD
     - the value in force when the frame's first center reaches the control stage

A write made after the first result of a frame has been taken, and before the next frame's first beat is offered,
is therefore used from the next frame on.

Bus responses
-------------

Every access that reaches a register takes wait states while the request crosses to the core and the
acknowledge crosses back, each through a two-flop synchronizer. ``hreadyout`` rests high. A read returns the
register's value at the moment the core executes it. An error is the two-cycle AHB-Lite ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - response
   * - read or write of a mapped register
     - OKAY after wait states
   * - write to ID, FRAME_COUNT or SAT_COUNT
     - OKAY, ignored
   * - unmapped address (0x01C, or 0x040 and above), read or write
     - ERROR, no wait for the core
   * - ``hsize`` other than 2, or an address that is not word aligned
     - ERROR, no wait for the core
   * - FRAME_SIZE write with WIDTH or HEIGHT out of range
     - ERROR, register unchanged
   * - any access while the core is in reset, including one that was waiting when the core entered reset
     - ERROR
   * - IDLE or BUSY transfer, or ``hsel`` low
     - OKAY, no wait state

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - STATUS write of 1 to a sync error bit that takes effect at the first ``clk`` edge after the one that takes a
       beat raising a new error
     - the bit stays set
   * - register write while a frame is running
     - used from the next frame, as listed under Registers
   * - result waiting and ``res_ready`` low
     - the pipeline stalls, no result is lost or repeated
   * - hold register full and the pipeline stalled
     - the hold register keeps its histogram until a cycle without stall
   * - SAT_COUNT read that the core executes in the ``clk`` cycle that ends at an update
     - returns COUNT and FRAME from before the update, and a read executed one cycle later returns both new values
   * - core reset after the edge at which a frame's last result is taken and before its update
     - no update is made, and FRAME_COUNT and SAT_COUNT read 0 after the reset
   * - first result of the next frame taken at the edge of an update
     - counts for the next frame, and the update shows the finished frame's count without it
   * - write request already seen by the core when ``hresetn`` falls
     - the write is carried out whole, with the address and data that the slave held
   * - access whose data phase ends within two ``hclk`` edges after ``rst_n`` falls
     - completes with OKAY, a read with the value that the core read before the reset
   * - access still waiting later than that
     - ERROR

Resets
------

A core reset (``rst_n`` low) clears the datapath and the registers and drops ``sen_ready``, ``prv_ready`` and
``res_valid``. The image bus passes through it unchanged. The AHB-Lite slave answers ERROR to every access while
the core is in reset. After the reset both ingests discard beats until the next sof, so the neighbors need not be
reset with the block. Results are bit-exact again from the first frame that both streams start after the reset.
The core reset also clears the running count of the frame that it cuts. That frame is not counted, and the first
frame that FRAME_COUNT and SAT_COUNT count is the first complete frame after the reset.

A fabric reset (``hresetn`` low) resets the AHB-Lite slave only. The core runs on with its settings and its counts
(FRAME_COUNT, SAT_COUNT and the running count of the current frame). After it, the slave answers the first transfer,
with wait states until any handshake that was open has closed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - what it must clear
   * - ``rst_n``
     - 8 ``hclk`` cycles (160 ns)
     - the core's reset synchronizer, the slave's view of the core reset through its synchronizer on ``hclk``, and
       the abort of a waiting access
   * - ``hresetn``
     - 2 ``hclk`` cycles and 4 ``clk`` cycles
     - the slave's flops, and the fall of the request as seen by the core

The first access after either reset ends may come in the first ``hclk`` cycle after the release. After
``rst_n`` rises, an access whose address phase is sampled at the first, second or third ``hclk`` edge gets ERROR,
because the slave still sees the core in reset, and one from the fourth edge on is answered normally. After
``hresetn`` rises the first access is answered, with wait states until a handshake that the reset cut off has
closed. If ``hresetn`` rises between the second and the third ``hclk`` edge after ``rst_n`` rises, an access sampled
at the third edge is answered normally. The image bus stages have no reset, so an unknown value on them is flushed
within two cycles.
