Closure ECO on placement estimates
==================================

The release layout (:doc:`release_layout`) failed sign-off on slew alone: 63 pins over the SDC's 1 ns at the slow
corner and the A_WEN pins of SRAMs 0 and 1 over their Liberty limit at typical. Its detailed route and its
antenna repair left no pin over; the closure ECO made them. This record gives the cause, read from the ECO's
log and from the nets over the limit, the fix in flow/eco.tcl and flow/eco.sh, and the ECO run again on the
release layout's antenna database with the fix.

What the ECO's repair did
-------------------------

The ECO of the release layout (clean checkout of 8b23ab0) read its input's extraction and ran repair_design with
the placement's margins (40% on slew, 20% on capacitance). The log:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 293 slew violations.
   [INFO RSZ-0035] Found 36 fanout violations.
   [INFO RSZ-0036] Found 8 capacitance violations.
   [INFO RSZ-0038] Inserted 303 buffers in 317 nets.

Reading the extracted result of that ECO (its own extraction, the same 63 pins as sign-off), every net over the
limit but one is driven by a buffer that this repair added:

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 10 12

   * - net
     - driver
     - loads
     - diodes
     - slew (ns)
   * - net25717
     - ``fanout25735`` (sg13g2_buf_2)
     - 8
     - 1
     - 1.479
   * - net25709
     - ``fanout25727`` (sg13g2_buf_2)
     - 8
     - 4
     - 1.335
   * - net25715
     - ``fanout25733`` (sg13g2_buf_2)
     - 13
     - 6
     - 1.198
   * - net25686
     - ``fanout25704`` (sg13g2_buf_2)
     - 8
     - 1
     - 1.156
   * - net25711
     - ``fanout25729`` (sg13g2_buf_2)
     - 8
     - 4
     - 1.079
   * - net25706
     - ``fanout25724`` (sg13g2_buf_2)
     - 7
     - 4
     - 1.063
   * - net25694
     - ``fanout25712`` (sg13g2_buf_2)
     - 6
     - 2
     - 1.060
   * - net25448 (A_WEN of SRAMs 0 and 1)
     - ``wire25466`` (sg13g2_buf_8)
     - 3
     - 0
     - 0.828 (limit 0.60)

``fanout25735`` stands at (838, 775) um and one of its loads, ``u_ingest.cell_1819``, at (1455, 1206) um.
Two causes act together:

- The 36 fanout violations are nets of eight loads whose antenna diodes (from the antenna stage) made them nine
  or more. Sign-off does not count diodes against the fanout limit; repair_design does, and split each such net
  with a fanout buffer.
- Without estimated parasitics, the repair times every net that it makes or changes with the Liberty's wire
  load model (EST-0027), which reads a 1 mm wire as short. It therefore chose sg13g2_buf_2 for the split
  branches. Once routed and extracted, those branches were 1.06 to 1.48 ns.

The fix
-------

- Before the repair, flow/eco.tcl estimates every net from its Steiner tree (``estimate_parasitics
  -placement``) and then reads the extraction over the estimates. Unchanged nets keep their extracted
  parasitics, and the repair estimates the nets that it makes or changes from their placement. The warning
  EST-0027 no longer appears, and the figures before the repair are the extraction's (setup +0.320 ns, hold
  +0.039 ns, as in the release layout's ECO).
- Nets that exceed the fanout limit of 8 only through their diodes are held (``set_dont_touch``) during
  repair_design and released after it; a net with more than 8 real loads stays free.
- The ECO's slew and capacitance margins are 15% and 10% (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), since its
  parasitics are extracted; placement keeps 40% and 20% for its estimates.
- flow/eco.sh runs the ECO in rounds: a further round runs only where a round's own extraction shows a pin over
  a limit or a negative slack in any mode at either corner, up to ``ECO_ROUNDS`` (2). Each round reads the
  extraction that the round before made.

The ECO again on the release layout's antenna database
------------------------------------------------------

flow/eco.sh of commit 62cf8e3 on a copy of the antenna stage's database of the release layout (the stages up to
the antenna repair repeat exactly at 8 threads: the global-route summary and the logs' slack lines of
placement, tree and route of a later clean checkout match the release layout's), 8 threads, about 19 minutes.
Figures are the ECO's own, on its extraction with IHP_rcx_patterns.rules (capacitance x1.12 at slow, x0.88 at
fast):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release layout's ECO
     - ECO with the fix
   * - slew repairs (RSZ-0034), fanout repairs (RSZ-0035), capacitance repairs (RSZ-0036)
     - 293, 36, 8
     - 4, 0 (36 nets held), 1
   * - buffers inserted by repair_design, hold buffers
     - 303, 4
     - 1, 4
   * - nets rerouted
     - 348
     - 7
   * - pins over slew, over capacitance after route (slow and fast)
     - 63, 0
     - 0, 0
   * - setup at slow, hold at fast (worst mode) after route
     - +0.347 ns, +0.037 ns
     - +0.320 ns, +0.052 ns
   * - antenna nets after the ECO's antenna rounds
     - 0
     - 0 (2 nets after its route, 1 after the first round)
   * - rounds
     - one
     - one (0 misses)

A typical-corner reading of the result (OpenSTA with the typical Liberty of the cells and of the SRAM, on the
nominal extraction, functional SDC) showed no pin over a slew limit, A_WEN included.

The ECO's setup is 27 ps lower than the release layout's, since the release layout's 303 buffers also shortened
some paths; it stays positive at +0.320 ns. The whole run of this flow from a clean checkout is recorded in
:doc:`runs`.
