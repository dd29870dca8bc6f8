Brixham-HPF design review
=========================

The architecture plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time by reading the plan against the requirements. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Testbench runs are named by their plusargs
(tb/README.rst lists them). Rows R1 to R5 come from the second reading, rows P1 to P7 from the first whole
sign-off runs of the layout, rows H1 to H3 from the review of the plan for release 1.1 (hand-off views), and rows 1.2-P1 and 1.2-P2 from
the review of the plan for release 1.2 (power recovery), whose own names P1 and P2 are kept after the release.
Rows G1 to G4 are the hazards of the ingest's clock gating. Rows E1 to E5 come from the review of the plan for
release 1.3, which adds the SAT_COUNT register as a functional ECO on the routed release 1.2 layout, and rows X1
to X9 are the hazards of that ECO (flow/sat_count_eco.tcl). Where a row names the release 1.3 record build, it
means a clean ``make signoff SIGNOFF_FLAGS=--record`` with its record in runs/eco_sat_count.rst. Figures marked
as the trial come from the ECO on the release 1.2 build (runs/eco_sat_count.rst), which ran the same script on
the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With temporal pooling and both streams at full rate, the previous-frame histogram sits in its hold register
       until late in its slot, so the next center waits and the rate falls to 13 cycles a pixel.
     - serious
     - The histogram and its record are copied into a source register in the shift gather during the center's
       slot, early enough that the hold register is full again at the next slot's start.
     - ``+test=workload`` (FIGURE cycles_per_pixel at most 20 with 16 lanes, temporal on), ``+test=temporal`` with random gaps
   * - O2
     - A registered-only ``res_ready`` delivers every result twice when ready is held high.
     - serious
     - ``res_ready`` empties the output register live. Its registered use is the stall (see R1).
     - ``+test=ready`` (ready tied high, ready toggling every cycle)
   * - O3
     - A stall at the edge of a hand-off loses a pixel or writes a frozen result into the output buffer again.
     - serious
     - Hold registers are released, and the output register written, only in cycles without the stall.
     - ``+test=stalls`` (ready dropped for 1, 2 and 3 cycles at each of the ten slot phases, temporal on), RTL
       assertions that hold and source registers are stable while stalled
   * - O4
     - Per-frame weights and threshold switch while the previous frame's last centers are still in the pipeline.
     - serious
     - The working weight table switches when a frame's first center reaches the control stage, and the threshold
       travels with each center.
     - ``+test=settings`` (writes in mid-frame with back-to-back frames)
   * - L1
     - A core reset in mid-traffic misaligns both streams for good, because the neighbors are not reset.
     - serious
     - After a core reset, and whenever a frame's expected first beat lacks sof, each ingest discards beats until
       one with sof.
     - ``+test=resets`` (rst_n at minimum length after each beat 0 to 6 and between pixels), ``+test=resync``
   * - L2
     - AHB inputs captured in plain boundary flops cannot answer the data phase.
     - serious
     - The address phase is decoded into data-phase registers, and ``hreadyout`` rests high.
     - ``+test=ahb`` with the AHB-Lite protocol checker, which runs in every run
   * - L3
     - The next frame overwrites the last rows when the height is not a multiple of 3.
     - serious
     - The row slot is the running row count modulo 3, never cleared at a frame start.
     - ``+test=heights`` (H = 4, 5 and 121, W = 3 and 160, back to back), RTL assertion that no write hits a pixel
       that a center still reads
   * - L4
     - The first AHB access after a fabric reset is dropped behind a reset synchronizer.
     - serious
     - The slave's flops take ``hresetn`` directly, timed for recovery and removal on ``hclk``.
     - ``+test=resets`` (read and write in the first cycle after ``hresetn`` rises)
   * - L5
     - A core reset drops image-bus beats.
     - serious
     - The two image stages, valid included, have no reset.
     - image-bus check in every run, with ``rst_n`` pulsed in ``+test=resets``
   * - B1
     - The cell ceiling was read as 48,000 cells including ABC's buffers.
     - answered
     - The locked ``cells`` is 64,000, and the size check counts cells without buffers and ties, up to 1.5 times
       that. Cells are counted without ABC's buffers, also for the LANES decision.
     - ``signoff run signoff/hpf.toml --only size`` on the first full-size synthesis
   * - B2
     - The lanes were estimated about 40% low, because the kit has no full-adder cell.
     - minor
     - The unit table was corrected and the 16-lane case written into the plan.
     - per-module cell report of the first full-size synthesis (runs/)
   * - B3
     - The channel mouths had too little routing margin at a width of 90 um.
     - minor
     - Channels of about 120 um, with Metal5 over the neighboring SRAMs as extra capacity.
     - trial global route, overflow in the gcells of the four mouths: 0 at each mouth and 0 in total once the
       channels and gaps were fenced (runs/pocket_fences.rst), 22 at one mouth and 1,882 in total before
   * - B4
     - The SRAM read margin is about 1.0 ns, and a separate macro clock tree can part by more.
     - minor
     - Each SRAM's clock pin hangs on the branch of its own capture bank's clock gate.
     - slow-corner setup through A_DOUT of all eight SRAMs on the first full pass (runs/first_full_pass.rst),
       with sign-off's extracted parasitics: 1.47 to 1.78 ns of slack, each SRAM clock 0.56 to 0.82 ns ahead of
       its capture registers; check-clock-skew holds the SRAM clock to no later than its capture registers
   * - B5
     - The SRAM power was 13% low, because writes were left out.
     - minor
     - Corrected to 64 mW, with about 40 mW for the logic until the first power run.
     - power_mw and macro_power_mw of the sign-off workload
   * - R1
     - A receiver that waits for ``res_valid`` before raising ``res_ready`` hangs the block, because a stall taken
       from ``res_ready`` alone freezes the pipeline while the output buffer is empty.
     - serious
     - The stall is registered from ``res_valid`` and not ``res_ready``, so it comes only while a result waits.
       With that stall one output register is enough, because a result is written only in a cycle without
       stall, when the register was empty or emptied one cycle before, and results come at least a slot apart.
     - ``+test=ready`` (receiver that waits for valid)
   * - R2
     - After a core reset or a resynchronization of one stream, the two streams can stay paired one frame apart
       for good, with no error.
     - serious
     - Both streams carry a 4-bit frame number with sof. A frame pairs only with the companion of its own number,
       an older companion is discarded, and a newer one makes the frame run without temporal pooling.
     - ``+test=pairing``, ``+test=resets``
   * - R3
     - A FRAME_SIZE write between the two ingests' frame starts makes them count the same frame with different
       sizes, and the streams stay misaligned.
     - serious
     - The size and temporal setting are sampled once, at the sensor's first beat, into a frame descriptor that both
       ingests use.
     - ``+test=settings``
   * - R4
     - The use of the previous-frame stream for a frame without temporal pooling was not defined, so a left-over
       companion shifts every later frame.
     - serious
     - The DMA sends companion frames only for frames with temporal pooling, and other frames neither wait for nor
       take previous-frame histograms. A stale companion is discarded by its frame number.
     - ``+test=pairing``
   * - R5
     - A reset on one side of the register handshake clears address, data or read data that the other side is
       about to use, so a partly cleared word can be written or a read returns 0 with OKAY.
     - serious
     - The address, direction, write-data and read-data holding registers have no reset and load only when a
       transfer opens or a read executes. The minimum reset lengths cover the synchronizers and the return to idle.
     - ``+test=resets`` (each reset in each cycle of a register transfer)
   * - P1
     - The stock tree builder balanced the clock gates' registers apart from the free ones, gave the core clock
       15 to 22 levels and 3.13 ns of insertion, estimated its wires with Metal2's RC and legalized leaf buffers
       across SRAMs from their registers, so routed leaves moved by up to 0.91 ns.
     - serious
     - The tree is built by flow/clock_tree.tcl as the specification's clocking section describes, on Metal4 and
       Metal5 with their RC, with gates and registers in one tree and every closed channel finished at its mouth.
     - check-clock-skew on the routed, extracted layout in both modes at three corners; sign-off's clocks check
       (runs/tree_first_route.rst: 0.263 ns of skew, 1.93 ns of insertion, 122 ps of slew)
   * - P2
     - Hold of scan shift paths missed by up to 0.512 ns on the global route's wires, and repair stalled at
       -0.228 ns (runs/baseline.rst).
     - serious
     - The tree of P1, scan links relinked along the leaves after the tree, hold repair after the tree with
       0.1 ns of margin and on the route's wires with 0.03 ns, global routing stopping on any hold miss, and the
       closure ECO on the extracted layout.
     - sign-off's hold slack in func and shift at every corner (runs/tree_first_route.rst: +0.032 ns)
   * - P3
     - The lower west channel mouth overflowed by 40 gcells, mostly on Metal5.
     - serious
     - Shared ties and clock nets on Metal4 and Metal5 leave the channels room, and global routing stops on any
       overflow.
     - the global route stage's overflow, 0 in runs/tree_first_route.rst
   * - P4
     - Chains of ``sg13g2_buf_1`` that timing-driven placement left drove long routed nets with slews up to
       3.5 ns, and 270 ports met logic without a buffer.
     - serious
     - Placement removes the placer's buffers and repairs with slew and load margin without ``sg13g2_buf_1``,
       the SDC bounds slews to 1 ns, every stage repairs design rules again, and every switching port is
       buffered.
     - sign-off's electrical check, port buffers included (runs/release_1_0.rst: every pin within its limits at
       every corner, every switching port buffered)
   * - P5
     - 18 to 28 nets broke the antenna ratio after detailed routing, since the repair ran only at global route.
     - serious
     - flow/antenna.tcl repairs antennas after detailed routing and again inside the closure ECO.
     - sign-off's antenna and structure checks (runs/release_1_0.rst: none)
   * - P6
     - 142 detector registers failed the register check, because synthesis widened the argmax arrays and named
       the flops after the wide words.
     - minor
     - Arrays are mapped word by word before synthesis widens them, so each flop keeps its element's name.
     - sign-off's rtl check (runs/tree_first_route.rst: every register proved)
   * - P7
     - The closure ECO left 63 pins over the 1 ns slew limit and two SRAM write enables over their Liberty
       limit, none of which the detailed route had: it split nets that only antenna diodes took over the fanout
       limit and sized the new branches on the wire load model (runs/eco_estimates.rst).
     - serious
     - The ECO estimates new and changed nets from their placement and keeps the extraction for the rest, holds
       nets over the fanout limit only through diodes, repairs with margins for extracted parasitics, and runs a
       further round where its own extraction shows a miss.
     - sign-off's electrical check and the ECO's own extraction (runs/release_1_0.rst: no pin over a limit,
       7 nets rerouted)
   * - H1
     - A chip-level antenna check on short nets proves nothing: with an ``sg13g2_buf_4`` beside each pin, an
       input net sees the driver's 1.4 um2 of diffusion and an output net only a short wire, so
       ``check_antennas`` is clean with or without the abstract's figures.
     - serious
     - The chip-level trial adds two control nets whose result depends on the figures: a 400 um Metal3 output
       net that needs ``ANTENNADIFFAREA`` and a 400 um Metal3 input net, driven from Metal5, that the chip's
       repair must see through ``ANTENNAGATEAREA``. Each is shown to fail on a copy of the abstract without
       that figure.
     - ``make chip-trial`` (runs/chip_trial.rst: every outcome as expected, 0 overflow, 0 routing violations)
   * - H2
     - Boundary constraints that add the mean clock arrival miss sign-off by tens of picoseconds, since sign-off
       counts ``-max`` from the reference register's late arrival and ``-min`` from its early one, and a
       ``-reference_pin`` names a pin that the timing models lack.
     - serious
     - ``make handoff`` writes numeric constraints for each mode and corner, with the late arrival in every
       ``-max`` figure and the early one in every ``-min`` figure, from the routed block.
     - the boundary constraint check of ``make handoff``, every port within 5 ps of the block's own
       constraints on the netlist with its parasitics, and its bad inputs in ``make check-negative``
   * - H3
     - A release commit cannot carry its own record, since the figures of a clean run exist only after it.
     - minor
     - The built commit is the release. The next commit changes only the README, runs/ and runs/signoff.csv, and
       ``signoff run --release`` runs there on the release build.
     - runs/release_1_1.rst, which names both commits
   * - 1.2-P1
     - With the testbench held as released, a gating change that leaves a new surviving mutant would stand as a
       pending bench row, and ``signoff run --release`` fails on any open item.
     - serious
     - A fix that breaks a bench bar is reworked or dropped, with its lost saving counted. Only an item that
       needs a change of the bench is listed, and the release then waits for the bench.
     - runs/ingest_gating.rst (mutant and coverage bars held, one control mutant undecided, G4);
       ``signoff run signoff/hpf.toml --release`` in the main checkout at 4ea905a on the release 1.2 build:
       SIGNOFF PASS, 31 passed, no pending row, with lock, bench, coverage and mutants (26 of 30, control 19 of
       20) passing (run record Release 1.2, section Release run)
   * - 1.2-P2
     - Most of the planned gating exists already: every lane flop is behind a gate, every shift-gather flop but
       ``frame_threshold`` is gated, and each gate drives its own subtree.
     - minor
     - The gating gain is sought in the ingest and its leaf buffers, the rest in the clock tree and the
       repeaters.
     - the power split by unit before and after (runs/power_recovery.rst)
   * - G1
     - An ingest gate enable that changes in the cycle of a stall would load a bank with a beat that was not
       taken, or skip one.
     - serious
     - The ingest never sees the stall. A bank's gate opens when ready is high and the beat count is at the
       bank, and ready is raised only where the assembly has room, so only a free bank is overwritten. The hold's
       gate opens only for a copy into an empty hold, so a hold that waits through a stall sees no edge.
     - ``+test=stalls`` and ``+test=workload`` on the RTL and both netlists; the assertions that ready implies
       room in the assembly, seen to fail on a copy with the room test tied high
   * - G2
     - A gate that stays closed after a core reset would leave a bank without its first load.
     - serious
     - After reset ready is low and assembly and hold are empty, so every ingest gate is closed, and nothing reads
       a gated register before it has been loaded. None of the gated registers has a reset; the 149 reset flops
       stay on the free clock.
     - ``+test=reset`` on the RTL and both netlists, ``make check-reset-x``
   * - G3
     - A gate enable from a long path or from a port would settle late and cut the gated clock's pulse.
     - minor
     - Every ingest enable is decoded from ``core_clk`` registers through a few gates, no stream input reaches
       one, and the gate's latch holds the enable while the clock is high.
     - sign-off's slack check, which times the enable of every clock gate for setup and hold, in both modes at
       every corner: passed in the release 1.2 record run (clean ``make signoff SIGNOFF_FLAGS=--record`` of
       5e0ecf4, SIGNOFF PASS, slack 42 of 42) and again in the release run at 4ea905a, whose reports give the
       20 ingest gates at least +3.767 ns of setup at slow and +0.406 ns of hold at fast, each enable from a
       ``core_clk`` register
   * - G4
     - The equivalence proof of the control mutant ``!stall`` stuck at 1 in ``u_detector.u_group_gate`` ends
       undecided at its time limit with the hold registers gated, where it was proved equivalent before, so it
       counts as a survivor.
     - minor
     - None in the design: the control bar (19 of 20 against 70%) and the whole bar (26 of 30 against 85%) hold,
       and the testbench's own list of survivors already names this mutant. Gating only the banks would clear it
       and leave 959 flops on the free clock.
     - sign-off's mutants check (runs/ingest_gating.rst)
   * - E1
     - The latest ``core_clk`` register of release 1.2 (``u_ahb_regs.frame_count[18]_reg``) arrives at 1.946 ns
       against the 2.00 ns insertion target at slow, beside where the new flops go. A clock net that takes new
       loads is routed again and can come back much longer (clknet_239 grew from 927 to 1,571 um in release
       1.2's layout), and release 1.2 met its insertion by sizing tree buffers, which a frozen tree forbids.
     - serious
     - The new flops take their clock from a branch buffer and leaf buffers of their own, hung on a short net
       from a tree node with a free load and an early arrival. A start buffer that must still be sized is named
       in the frozen ``except`` list with its reason.
     - check-clock-skew on the ECO's layout, and sign-off's frozen ``clock_tree`` and clocks checks on
       signoff/hpf_sat_count.toml, in the release 1.3 record build. Trial: no start clock buffer sized, latest
       register 1.946 ns before and 1.958 ns after, skew 0.249 and 0.248 ns on the ECO's own extraction
   * - E2
     - The ECO had no repair step. The new flops load ``scan_en``, the core reset and their enables, on nets held
       at a fanout of 8 with +0.050 ns of hold at fast, and a scan link between leaves can need a delay cell.
       The closure ECO's repair locks only cells whose master is unchanged, so a resized start cell can move in
       legalization and fail the frozen placement.
     - serious
     - A repair step that only inserts buffers and delay cells, with every start cell locked and dont_touch,
       hold repaired in both modes at fast, and the connectivity check after each route. The repair cells count
       in the cells-added goal.
     - sign-off's electrical, slack and frozen placement checks on the ECO's layout in the release 1.3 record
       build. Trial: 0 cells resized, 0 moved, 686 added against a goal of at most 1,230
   * - E3
     - The lock compares tb/ and tests/cases/, which the ECO's configuration does not run, since its bench is the
       patched copy. A hunk that loosens an existing check would pass every bench check, and a bench written in
       the same patch as the RTL is not written by someone other than the RTL's author.
     - serious
     - The bench, model and case changes are a patch of their own (eco/sat_count_bench.patch), written by
       someone other than the RTL patch's author. It changes existing lines only where release 1.3 answers differently (0x018
       was unmapped), and the record lists each such hunk with its reason. The base bench stays locked.
     - the list of hunks in runs/eco_sat_count.rst, and the lock check of signoff/hpf.toml
   * - E4
     - The design check allows twelve bench runs, and design.json already has twelve, so a new run fails it.
     - minor
     - The new case and accesses join the existing runs ``mixed``, ``resets`` and ``ahb``.
     - sign-off's design check on signoff/hpf_sat_count.toml in CI
   * - E5
     - The early check was left out of CI on the grounds that the ECO needs a routed base, but ``signoff run
       --early`` runs on a synthesized netlist.
     - minor
     - CI runs the early check on the patched synthesized netlist of the ECO's configuration.
     - CI's sat-count-early step (``signoff run signoff/hpf_sat_count.toml --early
       build/sat_count/synth/synth.v``)
   * - X1
     - The sweep of cells that drive nothing after the rewiring removes a start cell that is still in use, or
       one that was already dead in release 1.2, and the frozen check then fails or a function is lost.
     - serious
     - Only cells that became dead in this ECO are removed, repeated until none is left, together with the
       antenna diodes of their nets. scripts/eco/frozen_except.py writes the list of removed cells from the
       ECO's cell list into the frozen ``except`` list.
     - sign-off's equiv and frozen placement checks on the ECO's layout, the latter also failing on an
       ``except`` name that matches nothing. Trial: 330 cells removed, both checks passed
   * - X2
     - A leaf of a new cone is joined to the wrong net among the copies of its signal that the start layout's
       repeater trees carry.
     - serious
     - A leaf is taken where its register, port or tie drives it, and any other signal at the register pin
       nearest the patch that already reads it (scripts/eco/cone_patch.py names each leaf).
     - sign-off's equiv and gatesim checks on the ECO's final netlist. Trial: both passed, gatesim 24 of 24
   * - X3
     - A leaf buffer hung on a gated branch clocks the new flops only when that gate opens. On clknet_1585, a
       delay-chain link below the weight table's clock gate, 16 registers differed in equivalence and the
       gate-level counts were wrong.
     - serious
     - Only nets that reach the clock port through buffers alone are candidates for the branch.
     - sign-off's equiv and gatesim checks on the ECO's layout in the release 1.3 record build
   * - X4
     - A start net over the fanout limit of 8 has no free load on any copy of its signal (``frame_done``), so a
       start load (``u_ahb_regs.cell_1009``) is moved under a new buffer with the new loads, which adds a stage
       to a path that release 1.2 timed without it.
     - minor
     - The start load nearest to the new ones shares their buffer, and the path is timed again in both modes.
     - sign-off's slack check in func and shift. Trial: setup 0.109 ns before and 0.098 ns after at slow
   * - X5
     - The scan chain list is out of step with the layout after the 40 new flops are stitched into a core chain,
       so the scan check passes against the old lengths or fails on a good layout.
     - serious
     - The ECO finds the chain by walking to its scan port and lengthens its line in its own chain list
       (build/sat_count/flow/scan_chains.txt). The new flops form one run in core chain 9, between
       ``u_ahb_regs.frame_count[14]_reg`` and ``frame_count[24]_reg``, with no new port.
     - check-scan with the ECO's chain list, run by ``make sat-count-own-checks``
   * - X6
     - Clock nets routed again come back longer. A first complete ECO that compared only signal nets with the
       start routed all 2,165 clock nets again and took the latest register from 1.946 to 1.970 ns. Trials read
       over the extraction gave the new nets no parasitics, so a leaf predicted at 1.820 ns arrived at 1.988 ns
       once routed.
     - serious
     - Only clock nets whose pins changed are routed again, at the tree's width where they are wide. Each trial
       reads the new flops' offset from the latest register below the candidate net in the same placement
       estimate and adds it to that register's extracted arrival, and a branch is kept only inside the window
       of 1.72 to 1.88 ns at slow.
     - check-clock-skew on the ECO's layout and sign-off's frozen ``clock_tree`` check
   * - X7
     - The incremental route opens a net that it was not asked to route and does not report it.
     - serious
     - flow/open_nets.tcl reads every net's connectivity on the extraction after each route, and an open net is
       routed again from its guides once.
     - flow/open_nets.tcl after each route of the ECO, and sign-off's parasitics, routing and lvs checks. Trial:
       0 open nets, 0 router violations
   * - X8
     - The ECO removes the fill cells before its edits and fills the rows again after its route. The frozen
       check does not keep ``base_layers``, so it does not catch a fault in the new fill around the new cells.
     - minor
     - None in the ECO, since the fill is placed by the closure ECO's own step. The layout is left to DRC, and
       every start cell is held by the frozen placement.
     - sign-off's drc check and frozen placement check on every start cell
   * - X9
     - The new loads and repair cells shrink the hold margin at fast.
     - minor
     - Hold is repaired with the ECO's margin in func and then in shift, by inserted cells only, with every
       start cell dont_touch.
     - sign-off's slack check at fast in func and shift. Trial: hold 0.050 ns before and 0.048 ns after at fast,
       shift hold 0.248 ns at slow
