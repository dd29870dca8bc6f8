Power recovery at 115 MHz
=========================

Sign-off put the release 1.0 layout at 80.1 mW at the typical corner on the workload's activity: 26.4 mW in the
SRAMs, 26.1 mW in the registers, 15.6 mW in the clock network and 12.0 mW in the rest. Release 1.2 had to bring it
under 68 mW with every timing, clock, electrical and physical target held. The ingest's clock gating in the RTL
has its own record (:doc:`ingest_gating`). This record covers the flow's part, which is a power estimate of its
own, a clock tree sized for power and placement repair with margins by net class, and the ten layouts that it took
to close them together with the gating.

Power estimate
--------------

``make power-estimate STAGE=cts`` (mk/power.mk) reports a stage's database at the typical corner on the workload's
activity, by sign-off's four parts, by cell group, by buffer size and by unit. ``POWER_DB``, ``POWER_SPEF`` and
``POWER_REFERENCE`` point it at another database, a SPEF and a second instance table. For ``STAGE=grt`` it routes
the database globally again, because guides read back from grt.guide give no parasitics (GRT-0008).
``make clock-figures`` reports the tree and ``make power-timing`` its timing.

The activity is a SAIF dump of the testbench's workload run on the RTL (scripts/power/power_top.sv), set by
scripts/power/estimate.tcl on the driver of every net that keeps its RTL name. Verilator's SAIF writer counts the
core clock as one toggle, so the clock is set from its period (230 M transitions/s). Tie outputs are held, because
without a Liberty function they got the default activity and the SRAMs' tied pins read 4.3 mW high.

The estimate was calibrated on the release 1.0 build's build/flow/final.odb with the flow's own extraction of it
(build/flow/eco_1_parasitics/after/nominal.spef), against sign-off's instance table of that layout:

========================================  =============  =============  ==========
part or group                             estimate (mW)  sign-off (mW)  difference
========================================  =============  =============  ==========
SRAMs                                     26.29          26.37          -0.3%
registers                                 28.12          26.09          +7.8%
clock network (tree buffers and gates)    15.61          15.61          0.0%
combinational, repair buffers included    15.35          12.02          +27.7%
total                                     85.36          80.08          +6.6%
========================================  =============  =============  ==========

The tool propagates switching as if each gate's inputs were independent, which overstates the lanes' and the
detector's arithmetic (lane logic +59%, detector +171%) and the registers that capture it. The estimate is
therefore used for differences between databases, and a figure from it reads about 6.6% above sign-off's.

Clock tree sized for power
--------------------------

The release 1.0 tree put an ``sg13g2_buf_8`` at every leaf and an ``sg13g2_buf_16`` at every trunk node. A leaf
drives at most eight registers, about 28 fF, which an ``sg13g2_buf_2`` drives at about 70 ps at typical for 0.010
pJ an edge inside the cell, against 0.038 pJ in an ``sg13g2_buf_8``. The release tree's 930 leaves took 9.2 mW of
its 15.2 mW.

``size_clock_buffers`` in flow/clock_tree.tcl now starts every clock buffer at ``sg13g2_buf_2`` and steps it up
until the slew at its loads at slow is within ``CLOCK_LEAF_SLEW`` for a leaf (0.17 ns here, 0.14 ns from the
second layout on) and ``CLOCK_TRUNK_SLEW`` (0.08 ns) on the trunk, with the wires estimated again after every
round. Slow slews are 1.54 times the typical ones in the kit's tables, so 0.17 ns at slow is about 110 ps at
typical. Both trees were built on the release 1.0 placement and read with placement parasitics:

=======================================  =======================  ===============================
figure                                   release 1.0 tree         sized tree
=======================================  =======================  ===============================
clock buffers                            212 buf_16, 920 buf_8,   61 buf_16, 105 buf_8, 131 buf_4,
                                         344 buf_2                1,152 buf_2
insertion at slow, latest and mean (ns)  1.809, 1.730             1.790, 1.710
worst clock-pin slew at typical (ps)     136.1                    116.6
clock network power, estimate (mW)       15.38                    9.80
=======================================  =======================  ===============================

Two other changes were tried and not kept. A trunk fanout of 8 left the root driving taps up to 700 um away at 213
ps at typical, and moving early branches onto later taps in place of delay cells made the latest register later
(1.780 to 1.898 ns). The 317 delay cells stay, at about 1 mW.

Repeaters and placement repair
------------------------------

Placement repair aimed 40% inside the 1 ns slew limit on every net. That margin was set for the ingest's stream
broadcast (the ``sen_data`` and ``prv_data`` bits fanning out to the beat registers), which came out up to 75%
above the global route's estimate once routed. The other repeater nets of the release 1.0 layout read 1.05 times
their estimate at the median, 1.25 times at the 90th percentile and 1.65 times at the 99th once extracted, so a
20% margin covers nine nets in ten and the ECO's repair on extracted parasitics (15%) takes the rest.

``repair_rules`` in flow/repair.tcl now repairs the broadcast nets first with ``BROADCAST_SLEW_MARGIN`` (40%) and
then the rest with ``SLEW_MARGIN`` (20%). After setup repair, ``downsize_repeaters`` takes each repeater down one
size at a time while the slew at its loads stays inside its class's target and its output keeps ``REPEATER_SLACK``
(0.6 ns) or what it had. Repeaters that drive SRAM pins are kept, since the SRAMs' limits go down to 0.38 ns on
``A_ADDR``. Placement at 4 threads repeats exactly, so the two changes were read apart on one placement, with
placement parasitics:

===========================  ====================  ====================  ====================
figure                       release 1.0           margins split         and repeaters
                             place.odb                                   downsized
===========================  ====================  ====================  ====================
long-wire repeaters (mW)     5.29                  4.26                  3.00
repeaters by size            2,527 buf_8,          1,393 buf_8,          72 buf_8, 22 buf_16,
                             382 buf_16,           368 buf_16, 224       278 buf_4,
                             624 buf_2             buf_4, 58 buf_2       1,671 buf_2
total estimate (mW)          70.30                 69.57                 68.23
setup at slow (ns)           +0.130                +0.373                +0.247
===========================  ====================  ====================  ====================

The release 1.0 column comes from its own 8-thread placement. ``repair_timing -recover_power 100`` on the same
database cut setup from +0.373 to +0.191 ns and left 896 pins over the slew limit, so it is not used. The step in
the release 1.2 record build's placement log (build/flow/logs/place.log)::

   place: 3650 repeater steps down, repeaters now 5436 sg13g2_buf_2, 282 sg13g2_buf_4, 87 sg13g2_buf_8, 19 sg13g2_buf_16

Through global routing
----------------------

Placement with both repair changes, the sized tree and global routing were then run on the release 1.0 build's
pdn.odb, on 4 threads in the development checkout's build/flow. Global routing ended with no overflow and no
antenna pin. Its summary against the release 1.0 build's grt stage::

   release 1.0   setup before repair -0.252, after +0.057 ns slow; hold +0.024, after +0.062 ns fast
   this run      setup before repair -0.358, after +0.027 ns slow; hold +0.033, after +0.037 ns fast

Routed again in the estimate's session, the layout read 77.94 mW against the release 1.0 build's 86.07 mW (10.50
against 16.13 mW in the clock network), with the latest register at 1.866 against 1.871 ns at slow. That drop
would give about 72.5 mW at sign-off, 4.5 mW over the goal, and the ingest's registers take about 12 mW, so the
goal depended on the ingest's gating. Detailed routing and sign-off were not run on this layout.

The ten layouts
---------------

Every layout ran on 8 threads. Power is sign-off's ``power_mw`` at typical on the workload, and the core clock is
``check-clock-skew`` at slow on sign-off's parasitics with the late derate. A figure marked "estimate" or "tree
stage" comes from the flow's own reports, and "ECO" marks the closure ECO's extraction. The outcome names the
sign-off checks that failed, with "views" for ``rebuilt``, which failed wherever a clone held release 1.1's views,
and then any own check that failed.

==========================  ========  ==============  =====================  =========  ==========================
layout and build            power     setup, hold     core clock at slow,    slew at    outcome
                            (mW)      (ns)            skew (ns)              typical
                                                                             (ps)
==========================  ========  ==============  =====================  =========  ==========================
first, clean clone of       66.5,     -0.528, +0.061  2.201 latest, 0.440    221.6      stopped at global route on
0123cb3                     estimate  at global       (tree stage)           (tree      overflow
                                      route, before                          stage)
                                      repair
second, clean clone of      62.48     +0.183, +0.053  1.681 to 2.070, 0.389  187.4      electrical, goals, views,
13a40a0                                                                                 record, clock check on all
                                                                                        three targets
third, clean clone of       not       +0.312, -0.114  1.645 to 2.197 (ECO)   132 after  stopped in the ECO,
f4a7de0 with commits        measured  before the ECO                         routing    DRT-0206 on 38 wide clock
pulled in                                                                               nets
fourth, clean clone of      62.52     +0.261, +0.049  1.667 to 2.038, 0.371  under 150  goals, views, record,
a7bf2ce, antenna on at                                                                  clock check on insertion
c572039                                                                                 and skew
fifth, the fourth's         62.50     +0.251, +0.032  1.654 to 2.002, 0.348  not        as the fourth, 2 ps over
antenna database, ECO at                                                     recorded   insertion
8a06792
sixth, the fourth's         not       +0.206, +0.053  1.767 to 2.001, 0.234  not read   stopped in the ECO on a
placement at 545c186, ECO   measured                  (ECO)                             Metal5 minimum area, no
at 7e9f8e7                                                                              GDS
seventh, clean clone of     63.11     +0.164, +0.055  1.731 to 1.978, 0.247  152.4      views, clock check on slew
561d48a
eighth, the seventh's       62.96     +0.191, +0.050  1.702 to 1.961, 0.259  127.9      electrical (fanout nine),
placement, 44ba4be's flow                                                               views, record, own checks
                                                                                        pass
ninth, the seventh's        62.94     +0.109, +0.050  1.697 to 1.946, 0.249  not read   routing, lvs, parasitics
placement, 1e86463's flow                             (ECO)                             (clknet_668 open), views,
                                                                                        record, clock check
tenth, the ninth's antenna  62.94     +0.109, +0.050  1.697 to 1.946, 0.249  136.8      views and record only, own
database, ECO at a3287b3                                                                checks pass, views
                                                                                        committed in 5e0ecf4
==========================  ========  ==============  =====================  =========  ==========================

First layout with the gated ingest
----------------------------------

The gated ingest and the flow changes above were built from a clean clone of 0123cb3 with
``make signoff SIGNOFF_FLAGS=--record``. The tree stage's estimate fell by a fifth, mostly in the ingest's
registers and the subtrees below their gates:

=======================================  ===========  =================  =====================
estimate at the tree stage (mW)          release 1.0  flow changes only  with the gated ingest
=======================================  ===========  =================  =====================
registers                                28.1         27.8               20.9
clock network                            15.4         9.8                7.1
total, SRAMs at 26.3 in all three        84.5         76.5               66.5
=======================================  ===========  =================  =====================

The tree missed its targets. Each hold gate drives 461 registers spread over the ingest, and the sensor stream's
subtree reached 1.7 ns below its gate. The rest of the tree was balanced up to it, with 15 stages, 2.201 ns of
insertion and 0.440 ns of skew at slow. After repair the global route left 3 gcells one track over on Metal4 and
Metal5 at the mouth of the gap between SRAMs 2 and 3 (x 778 to 785 um, y 741 to 792 um)::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

flow/grt.tcl now routes every net again where an incremental route leaves overflow. Here 10 gcells were still over
after 50 iterations, so the stage stops before detailed routing, as it must. Gating the hold in seven 64-bit
slices made the tree worse (2.717 ns, 0.849 ns of skew) and was reverted (commit 20c7811 and its revert). Cloning
each wide gate by place gave 2.074 ns at 68.9 mW in groups of 64 and 2.178 ns at 72.0 mW in groups of 24, and was
not committed.

Second layout: a tree built for the gated ingest
------------------------------------------------

The tree builder was changed step by step on the first layout's placement and read at the tree stage with
placement parasitics at slow. "Before" is the latest register of the built and sized tree, "after" the stage's
result with balancing and repair:

=======================================================================  ===========  ===========
tree builder, each row adding to the one above                           before (ns)  after (ns)
=======================================================================  ===========  ===========
first layout's tree                                                      2.153        2.201
leaves within a 200 um half-perimeter (``CLOCK_LEAF_SPAN``)              1.962        1.999
a lone node passed up a level without a buffer                           1.864        1.918
a driver of its own at the pin for each root branch                      1.864        1.873
repeaters only past 1,600 um (``CLOCK_REPEATER_DISTANCE``)               1.809        1.831
trunk fanout 8 (``CLOCK_FANOUT_TRUNK``)                                  1.767        1.801
delay cells taken back 0.03 ns past the target (``CLOCK_BALANCE_TRIM``)  1.767        1.756
leaves sized to 0.14 ns (``CLOCK_LEAF_SLEW``), commit de72c94            1.767        1.781
=======================================================================  ===========  ===========

At global route de72c94's tree read 1.840 ns and 180.2 ps on a 1,252 um root branch. A repeater there would have
cut the slew for 0.05 to 0.07 ns of arrival, which the insertion target did not have, so the slew was left to the
layout. Derating Metal4 and Metal5 by 0.10 in place of 0.15 (``ROUTE_ADJUST_UPPER``, commit 13a40a0) cleared the
west gap mouth, which had overflowed again. The layout was built from a clean clone of 13a40a0 with
``make signoff``.

Sign-off gave ``SIGNOFF FAIL``. Power was 62.48 mW (SRAMs 26.37, registers 19.04, clock network 7.21,
combinational 9.86, leakage 0.01 mW), which meets the goal, and the tree stage's 66.4 mW estimate read 6.3% above
it. ``electrical`` failed on nine pins that the ECO had reported and left, the ``A_ADDR[0]``, ``A_ADDR[4]`` and
``A_ADDR[5]`` pins of SRAMs 0 and 1 (0.4056 against 0.38 ns at fast, each 600 to 940 um of wire from one
``sg13g2_buf_16``) and the output of ``u_line_buffer.source_rec[12]_reg`` (1.106 against 1 ns at slow).
``check-clock-skew`` read 1.681 to 2.070 ns at slow, 0.389 ns of skew and 187.4 ps at typical on ``clkbuf_698/A``,
at the end of a 1,431 um trunk wire.

Third layout: wide clock wires and balancing on the routed tree
---------------------------------------------------------------

The second layout's extraction read its clock wires far slower than every estimate. A fit of its 90 clock nets
longer than 300 um gives Metal5 1.18 ohm and 0.165 fF a micron against the platform's 0.68 ohm and 0.086 fF, about
3.3 times the RC. The long trunks run on Metal5, so the balancing had put delay cells on branches that were in
fact late. Routing the 91 clock nets that span 400 um or more at double width was tried on the same placement:

====================================  ==================  ===================  =====================
core clock of commit 13a40a0          tree stage, global  routed and           routed, wide nets at
                                      route parasitics    extracted            double width
====================================  ==================  ===================  =====================
latest register at slow (ns)          1.839               2.091                1.928
the same without balancing cells      not read            2.019                1.874
worst clock-pin slew at typical (ps)  174.2               187.4                178.6
====================================  ==================  ===================  =====================

The third layout therefore routes such nets at 0.4 um width and 0.42 um spacing (``CLOCK_NDR_LENGTH``), and a net
with several loads gets a repeater past 600 um (``CLOCK_SPREAD_REPEATER_DISTANCE``), for the sensor hold gate's
top net, four loads 485 to 764 um away, which read 179 ps even at double width. With both on the same placement,
the routed tree had no clock pin over 130 ps at typical. The balancing aims at the latest register without
balancing cells, read again in every round, and the closure ECO takes back delay cells on the routed tree
(``trim_clock_delays``) and buffers nets left over slew (``mend_slew``). It was built from a clean clone of
f4a7de0, with the ECO's commits bcdcb2d and 2378ccf pulled in before its ECO stage.

Up to detailed routing it went as planned, with 1.719 to 2.051 ns at slow and no clock pin over 132 ps at typical
once extracted. The antenna stage left one wide clock net at a ratio of 201 against 200. With five rounds (commit
8777e35) it ended clean, but rerouted 15 wide clock nets with detours (the hold gate's clock input net from 1,354
to 1,751 um), and the tree read 1.645 to 2.197 ns. The ECO's route then stopped on 38 wide clock nets::

   [ERROR DRT-0206] checkConnectivity error

Two trials of one antenna round each, on the next layout's routed database, found the cause. With the non-default
rule on, the round dropped wire from the nets without reporting it (the hold gate's clock input net from 1,358 to
260 um), and with the rule off it kept every wire. The rule is needed only until the nets are routed.

Fourth layout: diodes on the wide clock nets, the rule off after routing
------------------------------------------------------------------------

A diode (``sg13g2_antennanp``) now stands beside every load of the wide clock nets from the tree stage on, 474 in
all, and the antenna repair and the ECO take the rule off the routed nets first. Detailed routing left 32 nets
over the antenna ratio, none of them a clock net. The ECO's balancing chooses its floor from dry walks
(``CLOCK_TRIM_SKEW``). The layout was built from a clean clone of a7bf2ce, and the antenna stage onward ran again
once c572039 was pulled in, so the result is that of a clean run of c572039.

Sign-off failed on ``goals`` (the power goal's pending row had nothing left under it) besides the views and
record. Power was 62.52 mW (SRAMs 26.37, registers 19.05, clock network 7.18, combinational 9.93, leakage 0.01
mW), ``electrical`` passed and IR drop was 0.88%. The project's clock check failed at slow::

   SIGNOFF FAIL hpf (not signed off): 27 passed; failed: rebuilt, goals, record; not applicable: lock, frozen, levels, faults
   check-clock-skew: core_clk      7174    1.667    2.038    0.371    0.300  u_ingest.sen_hold_row_last_reg/CLK
   check-clock-skew: core_clk register skew 0.371 ns is over its target of 0.300 ns
   check-clock-skew: core_clk insertion delay 2.038 ns is over its target of 2.000 ns

The ECO's balancing had read 1.628 to 1.906 ns before its route. The nets that it changed came back at the default
width, so commit 8a06792 routes them again under the wide rule. The fifth run resumed at the ECO from this
layout's antenna database at 8a06792 and fared little better, so the width was not the cause:

===================================  ========================  ========================
figure                               fourth layout             fifth run
===================================  ========================  ========================
check-clock-skew at slow (ns)        1.667 to 2.038            1.654 to 2.002
skew at slow (ns)                    0.371                     0.348
setup, hold (ns)                     +0.261, +0.049            +0.251, +0.032
===================================  ========================  ========================

Sixth attempt: sizing the routed tree, and clock wires as extracted
-------------------------------------------------------------------

Read register by register, every register of the fifth run's ECO ended later than its walk had read, by 0.055 ns
on average and up to 0.177 ns, because each removed delay cell hung its output wire on the net above it
(clknet_610 grew from 771 to 1,076 um). The ECO now balances by sizing (``size_clock_buffers`` in flow/eco.tcl),
which keeps every net and so its extracted parasitics. In six variants on the fourth layout's antenna database, in
a clone of c00224b, the latest registers behind the prv hold and prv bank gates stayed at about 2.00 ns. Routing
every wide net again made them longer (clknet_668 from 514 to 857 um), and where only the resized nets were routed
the router broke clknet_237, which a second try routed clean.

The tree had been balanced up to those registers on estimates that read its long clock wires too fast. A fit of
the 162 clock nets with more than 300 um of wire on the fourth layout's antenna database gives 1.64 ohm and 0.127
fF a micron against the platform's 0.66 ohm and 0.126 fF. ``CLOCK_WIRE_RC`` was set to 1.6 ohm and 0.127 fF, and
the tree stage onward ran again on the fourth layout's placement at 545c186:

======================================  ================  =========  ============================
core clock at slow, detailed route      registers (ns)    skew (ns)  without balancing cells (ns)
======================================  ================  =========  ============================
fourth layout, platform figures         1.686 to 2.055    0.369      1.878
clock wires at the extracted figure     1.765 to 2.029    0.265      1.877
======================================  ================  =========  ============================

The tree stage had read its latest register without balancing cells at 2.039 ns against 1.877 ns once routed, so
the estimate was now a little slow where it had been 0.15 ns fast.

The first ECO round of 545c186 brought long clock nets back longer (clknet_239 from 927 to 1,571 um) and ended at
1.768 to 2.172 ns with hold at -0.074 ns at fast. With resizing limited to buffers whose nets span at most 300 um
(``CLOCK_TRIM_SPAN``, commit 7e9f8e7) the rounds read 1.754 to 2.005 ns and 1.767 to 2.001 ns, but the second
round's retry on clknet_1086 left one Metal5 minimum-area violation at 1632.8 to 1633.1 um by 1067.1 to 1067.3 um.
Neither an extra router pass nor a default-width retry removed it, and its cause was not found. The sixth layout
has no ECO result, GDS or sign-off run, and a clean run of 7e9f8e7 was not made.

Seventh attempt: clock wires estimated by class
-----------------------------------------------

The sixth layout's routed tree was read at slow with the tree stage's estimate and with the extraction
(``make clock-arrivals``), and ``make clock-compare`` gave routed less estimated over the 7,174 core registers:

==========================================================  =========  =========  ==========  ==========
clock wires in the estimate, per micron                     mean (ns)  std. dev.  1st pct.    99th pct.
==========================================================  =========  =========  ==========  ==========
every net at 1.6 ohm and 0.127 fF (545c186)                 -0.081     0.038      -0.176      +0.006
wide nets at 0.7 ohm and 0.127 fF, others at 1.6 and 0.19   +0.017     0.034      -0.047      +0.088
==========================================================  =========  =========  ==========  ==========

With one figure the estimate read the wide trunks' wire delay at about twice the extraction's (clknet_1251 0.157
against 0.071 ns), while the minimum-width leaves read 1.24 to 1.8 times the estimate once extracted. A load sees
only the resistance of its own path from the driver, so half of the 1.51 ohm a micron fitted to the sixth layout's
wide nets reproduces their delays. The tree stage now estimates clock wires by class with the second row's figures
(``estimate_clock_parasitics``, ``CLOCK_WIRE_RC`` and ``CLOCK_WIDE_WIRE_RC``, commit 9b3360b), and the ECO routes
again, once, the nets that a violation report names after its retry (commit 561d48a).

The layout was built from a clean clone of 561d48a with ``make signoff SIGNOFF_FLAGS=--record``. The tree stage
read 1.905 ns (2.057 ns on one figure), and the extracted tree met both targets before the ECO sized anything.
Sign-off failed on the views alone at 63.11 mW. ``check-clock-skew`` met insertion and skew at slow (1.731 to
1.978 ns, 0.247 ns) but read 152.4 ps at typical at ``clkbuf_336/A`` and 152.2 ps at the diode beside it, against
150 ps, and ``make`` stopped there before ``check-stall``.

Both pins are loads of clknet_338 below the shift gather's control-bin gate, where one ``sg13g2_buf_16`` drives
eight buffers over 856 um. The tree stage read its worst load at 144 ps at slow and the route 194 ps, 1.35 times
the estimate, where the tree's nets read 1.02 times at the median. ``split_slow_clock_nets`` (commit 18cc885) now
moves half of the loads of such a net to a second ``sg13g2_buf_16`` where the largest buffer still leaves them
over ``CLOCK_SPLIT_SLEW`` (0.12 ns at slow). A first trial put the second buffer beside each driver. The halves of
clknet_338 read 105 ps against 151 ps, but the control-bin gate's output rose from 86 ps into one
``sg13g2_buf_16`` input to 156 ps into two, and the trial stopped after its antenna stage. A driver on a gate's
output now drives two new buffers below it and is sized again.

Eighth layout: the split with the gate's load kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage onward ran on the seventh layout's placement with the split of 44ba4be, in a clone of 18cc885. The
control-bin gate's output read 39.5 ps into its ``sg13g2_buf_4``. Sign-off failed on ``electrical`` besides the
views and record, because ``clkbuf_1242/X`` drove nine loads against the fanout limit of eight. The copy of
clkbuf_1236 had been hung beside it on clknet_1242, whose driver already had eight loads. Power was 62.96 mW
(SRAMs 26.37, registers 19.06, clock network 7.56, combinational 9.98, leakage 0.01 mW), and every own check
passed::

   FAIL  electrical   13 of 19 items passed, 130 s
   check-clock-skew: core_clk      7174    1.702    1.961    0.259    0.300  u_ingest.g_sen_bank[5].sen_bank[5]_reg/CLK
   check-clock-skew: clock slew: 11088 pins, worst 127.9 ps at clkbuf_1250/A (core_clk)

=====================================  ====================  ====================
figure                                 seventh layout        eighth layout
=====================================  ====================  ====================
worst clock-tree pin at typical (ps)   152.4                 127.9
core clock at slow (ns)                1.731 to 1.978        1.702 to 1.961
clock buffers over the fanout limit    none                  clkbuf_1242, nine
=====================================  ====================  ====================

The tree stage now also splits below the driver where the driver's input net already has the trunk's fanout limit
of loads (commit 1e86463). On this placement that changes clkbuf_1236 alone.

Ninth layout: the split below a full net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage onward ran again on the seventh layout's placement with 1e86463's flow, in a clone of 44ba4be. The
closure ECO ended at 1.697 to 1.946 ns with no miss, but sign-off failed on ``routing``, ``lvs`` and
``parasitics``. The clock trunk clknet_668 was open, ``clkbuf_668/X`` no longer reaching ``clkbuf_667/A``.
Sign-off's extraction gave the net partial parasitics, LVS found it in two pieces, and the project's clock check
could not read it. Every other check passed at 62.94 mW.

After the antenna stage clknet_668 was a whole Metal5 trunk from x = 329 to 814 um, and the ECO's first round was
not asked to route it. That round's route stopped with DRT-0206 on another trunk, clknet_347, which it routed
again clean, and in its database clknet_668 had lost the Metal5 segment from x = 484.8 to 541.8 um with no
violation reported. The router moves wires of nets beside the ones that it routes, and its own connectivity check
did not see this one.

Tenth layout: connectivity checked after the ECO's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each closure ECO round now reads every net's connectivity on the extraction of its routed result (commit a3287b3,
flow/open_nets.tcl). A driver whose parasitics reach only some of its loads, or a net with loads and no wires, is
open. Such a net is routed again from its guides once, and a net still open stops the ECO. ``make open-nets`` runs
the same check on any database with a SPEF extracted from it. On the ninth layout it named clknet_668 on the ECO's
result and also clknet_347 on the antenna stage's, which the antenna stage had left open. On the tenth it passed
on sign-off's slow SPEF and named ``clk`` once that net's parasitics were cut out (``make check-negative``).

The tenth layout is the ninth's antenna database (build/flow/antenna.odb of the ninth layout's run) through the
ECO of a3287b3 and the later stages, ``make signoff`` in a clone of a3287b3. The release 1.2 record build repeats
this ECO exactly, and its log (build/flow/logs/eco.log) shows the check at work in the first round::

   [ERROR DRT-0206] checkConnectivity error.
   eco: the router broke 1 nets (clknet_347): routing them again
   eco: 1 nets open after the route (clknet_668): routing them again
   eco: clock net clknet_668, 516 um across, routed again at its width
   eco: router violations after eco_1_route_open: 0
   eco: round 2 leaves 0 misses

=====================================  ===========================  ===========================
figure                                 ninth layout                 tenth layout
=====================================  ===========================  ===========================
routing, lvs, parasitics               fail, clknet_668 open        pass
core clock at slow (ns), skew (ns)     1.697 to 1.946, 0.249        1.697 to 1.946, 0.249
worst clock-tree pin at typical (ps)   not read                     136.8
=====================================  ===========================  ===========================

Sign-off failed only on the views and record. It read 62.94 mW, setup +0.109 ns at slow, hold +0.050 ns at fast,
clock latency 1.733 ns, skew 0.237 ns and slew 117.0 ps, IR drop 0.89% (10.7 mV) and 47,761 placed cells with
863,212 um2 of cell area at 53.1% utilization. Every own check passed, the clock check with 136.8 ps at typical on
``u_ingest.u_sen_hold_gate.u_gate/CLK``. The views in views/ are the ones that this run's ``make handoff`` wrote
(commit 5e0ecf4).

Release 1.2
-----------

The route and antenna DEF files of a clean run of the same flow (the release build of release 1.2) were identical
to the ninth layout's, as expected at 8 threads. Release 1.2's build and figures are in :doc:`release_1_2`.

Sign-off's power on the release build, read from its build/signoff/hpf/power/instances.tsv by
scripts/power/groups.py, against release 1.0 (the calibration run above):

=======================================  ================  ================  ============
part or group                            release 1.0 (mW)  release 1.2 (mW)  change (mW)
=======================================  ================  ================  ============
SRAMs                                    26.37             26.37             0.00
registers                                26.09             19.05             -7.04
clock network (tree buffers and gates)   15.61             7.55              -8.06
combinational, repair buffers included   12.02             9.97              -2.05
clock tree buffers                       15.15             7.10              -8.05
long-wire repeaters                      5.62              3.82              -1.80
fanout buffers                           1.87              1.69              -0.18
registers of u_ingest                    9.0               4.55              -4.45
registers of g_lane, u_shift_gather      4.5, 5.1          4.43, 5.05        -0.07, -0.05
=======================================  ================  ================  ============

In all, 62.94 mW against 80.08 mW, 21% less. The release tree has 785 ``sg13g2_buf_2`` (2.28 mW, balancing cells
among them), 563 ``sg13g2_buf_4`` (2.02 mW), 92 ``sg13g2_buf_8`` (0.79 mW) and 154 ``sg13g2_buf_16`` (2.00 mW).
Against the plan's estimates in the specification (power), the tree saved 8.1 mW where 5.5 were estimated, the
ingest's gating 4.5 mW where 5 to 6 were, and the repeaters 1.8 mW where 2.3 were.
