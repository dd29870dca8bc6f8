Brixham-HPF own checks
======================

The block ``hpf`` is signed off by the installed ``signoff`` command, which judges the testbench, equivalence,
crossings, timing in both modes at both corners, the layout and the power grid. A few properties of this block
are outside what it measures: the scan chains, unknown values after reset in four-state simulation, the image
bus latency, the skew, insertion delay and slew of the clock trees, the SRAM clock against its capture
registers, and the stall and broadcast report that goes with the hand-off. The scripts described here measure those. Each prints its progress, ends with one line that holds
PASS or FAIL, and exits non-zero on a failure. A missing input, a line that it cannot read or a tool that stops
counts as a failure.

The make targets are in mk/checks.mk. They use build/checks/ for their work and at most three threads.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 32 28 22

   * - target
     - what it measures
     - limit
     - source of the limit
   * - ``check-scan``
     - shift delay of each of the 17 chains from ``scan_in`` to ``scan_out``, on a netlist written from a
       database, and the first and last flop of each chain
     - delay equal to the chain's length in the flow's chain report, and every scan flop on a chain
     - specification, section Scan and test
   * - ``check-reset-x``
     - unknown values on the control outputs in Icarus, with the kit's cell and SRAM models, after both
       resets and for 400 idle ``clk`` cycles
     - none unknown
     - requirements for the four-state simulation
   * - ``check-image``
     - cycles from ``img_in_*`` to ``img_out_*`` on the gate-level netlist, across a core reset
     - exactly 2 ``clk`` cycles
     - interface description, image bus
   * - ``check-clock-skew``
     - register skew of each clock, insertion delay, slew at every pin of both trees, the offset of each port
       register from the mean register arrival of its clock, and each SRAM ``A_CLK`` against its own capture
       registers, in both modes at the slow, typical and fast corners
     - skew ``CLOCK_SKEW_MAX_NS`` (0.30 ns), insertion delay at the slow corner ``CLOCK_INSERTION_MAX_NS``
       (2.00 ns), slew at the typical corner ``CLOCK_SLEW_MAX_PS`` (150 ps) and at every corner the SDC's
       clock-path limit if it sets one, port registers 3% of the period or 500 ps, an SRAM clock no later
       than its earliest capture register
     - specification, clocks and resets; sign-off tool's timing help, clocks; specification, pipeline (read
       margin)
   * - ``check-stall``
     - worst setup slack and transition on ``stall``, ``bcast_shift*``, ``bcast_weight*`` and their buffer
       trees, slow corner, with the pin of each worst figure and the worst setup path through that pin
     - slack of at least 0 and transition of at most 2.507 ns
     - SDC and the slow standard cell Liberty

The port register limit is the larger of 3% of the period and 500 ps, as the sign-off tool states it for a block
with macros (1.2 ns in the shift mode, whose clocks run at 40 ns). The SRAM read leaves about 1.0 ns for the wire
and for any lateness of the SRAM clock against the capture registers, so an SRAM clock may not arrive after its
earliest capture register. Each SRAM clock hangs ahead of its capture bank's clock gate, so it arrives earlier,
which lends time to the read and takes it from the SRAM inputs. That is the one intended skew, and the SRAM clock
pins are therefore left out of the register skew. A port register is a register whose data input is reached from an input port, or whose output reaches an
output port, through logic. Clock, reset and test control ports are left out.

Running the checks
------------------

By default the checks read the final database, build/flow/final.odb, and the netlist that is written from it
into build/checks/final.v. You choose another database with ``CHECK_DB`` or a netlist with ``NETLIST``. The
netlist of any database in build/flow is written on demand, for example:

.. code-block:: sh

   make check-scan NETLIST=build/checks/place.v
   make check-clock-skew CLOCK_SKEW_MAX_NS=0.25
   make check-stall CHECK_DB=build/flow/place.odb
   make check-reset-x

The scan check compares against ``SCAN_CHAINS`` (default build/flow/scan_chains.txt), which the flow writes when
it stitches the chains. The timing checks read the extracted parasitics of the sign-off run
from ``SPEF_DIR`` (default build/signoff/hpf/parasitics, one file for each corner, such as
slow_1p08V_125C.spef). The stall report estimates them from placement when they are missing, and every figure
it prints then says ESTIMATED. The clock check fails without them.

Both layouts
~~~~~~~~~~~~

``make signoff`` runs the own checks on both layouts. ``make own-checks`` runs them on release 1.2's layout in
build/flow, as above. ``make sat-count-own-checks`` (mk/sat_count_signoff.mk) runs the same targets on the
layout of the saturation count ECO (release 1.3) in build/sat_count/flow, with build/checks_sat_count as the
work folder and the parasitics of that layout's sign-off run (build/signoff/hpf_sat_count/parasitics). The reset check then reads the patched RTL
in build/sat_count/src/rtl, and the scan check compares against the ECO's chain list
(build/sat_count/flow/scan_chains.txt), in which core chain 9 is 40 flops longer than in release 1.2. The number
of chains and the limits are the same for both layouts.

Scan shift
~~~~~~~~~~

The netlist is compiled with Verilator, with cell models that Yosys generates from the slow Liberty and own
models of the clock gate (which that Liberty describes only as a clock-gating cell) and of the SRAM. The SRAM is
a black box whose outputs are low, because its enables are held low in scan mode. The testbench holds
``scan_mode``, ``scan_en``, ``rst_n`` and ``hresetn`` high, runs both clocks at 40 ns and shifts a random
pattern into all 17 chains at once for 128 cycles more than the longest chain. The delay at which each
``scan_out`` repeats its ``scan_in`` must equal the chain's length, and the named first and last flops must hold
the bits shifted in one cycle and one chain length earlier.

The kit's own Verilog models are not used here, because in Icarus they lose bits behind a clock tree unless Q
has a delay.

Four-state reset
~~~~~~~~~~~~~~~~

Icarus compiles the RTL with ``-gno-assertions``, because it does not support concurrent assertions, together
with the kit's cell models and the SRAM's functional model (``FUNCTIONAL`` defined). Both resets are held for 24
``clk`` cycles, which is longer than the minimum of 160 ns, and ``hresetn`` is released after an ``hclk`` edge.
Every other input is held idle. ``res_ready`` stays low for the first 200 cycles, so that a pop cannot hide an
unknown ``res_valid``. The check reads ``sen_ready``, ``prv_ready``, ``res_valid``, ``hreadyout``, ``hresp``,
``img_out_valid`` and ``scan_out`` at every ``clk`` cycle after the release.

Note that Icarus 13 does not compile some constructs that Verilator and Yosys accept. The RTL must avoid these,
or the check cannot run:

- unpacked array parameters (``localparam int NAME [N] = '{...}``), and packed array parameters as well
- assignment patterns with member names (``'{tag: ..., width: ...}``)
- a member select on an element of an unpacked array of structures (``queue_entry[0].width``)
- assigning a whole unpacked array of structures (``entry_next = queue_entry``).

Image bus
~~~~~~~~~

The same gate-level build runs in the functional mode with ``clk`` at 8.695 ns. After reset a counting pattern
is driven on ``img_in_data`` every cycle, with ``img_in_valid`` low every third cycle, and ``rst_n`` is pulled
low for 40 cycles in the middle. The latency is measured as the one delay for which ``img_out_*`` repeats
``img_in_*`` in every cycle, and it must be 2.

Clock trees
~~~~~~~~~~~

The clock check runs one openroad session for each mode (``func`` with constraints/hpf_func.sdc, ``shift``
with constraints/hpf_shift.sdc) and each corner (slow, typical and fast). Each session reads the corner's
standard cell and SRAM Liberty, the database, the corner's SPEF and the mode's SDC as sign-off reads it, with
``scan_en`` held low in ``func``, and propagates the clocks. It refuses a database without a clock tree, such
as place.odb, with the message that no clock tree is built. It also fails on a missing SPEF or Liberty file,
a cell without Liberty, a clock net that the SPEF does not annotate and a clock without registers.

Each tree is followed from its clock port through buffers, inverters and ``sg13g2_slgcp_1`` clock gates to the
register and SRAM clock pins. A clock gate is not a register, but the registers behind it belong to its clock.
Clock arrival is the late arrival of the rising edge at a register's clock pin, with the SDC's 5% derate. For
each clock the session prints the earliest and latest register with their arrivals, and the register skew is
the difference of the two. Insertion delay is the latest register arrival and is held to its target at the
slow corner only. The slew is read at every pin of every clock net (drivers and loads, the clock port, buffers,
clock gates, registers and SRAM ``A_CLK``), and the session prints the worst pin. At the typical corner it is
held to ``CLOCK_SLEW_MAX_PS``. At every corner it is also held to the SDC's ``set_max_transition -clock_path``
where the SDC sets one, which the session reads back from the constraints as loaded. Without one, the slow
and fast figures are reported only.

Every session runs even when an earlier one fails. Each adds one row to build/checks/clock/clock_tree.rst, a
table that can be copied into a run record, and keeps its log beside it as MODE_CORNER.log. The target fails
when any session fails.

Stall and broadcast
~~~~~~~~~~~~~~~~~~~

The registers are found by name (``stall``, ``bcast_shift``, ``bcast_weight``, with any index), and every net
driven by a buffer whose input is one of their nets is added, to any depth. For each group the script prints the
number of nets and loads, the worst setup slack on any pin of those nets and the worst transition at a load. On
a database without a clock tree the clocks stay ideal, so the figures are an estimate.

Clock-path slew
~~~~~~~~~~~~~~~

The SDC sets no ``set_max_transition -clock_path`` yet. The clock check holds every pin of the trees to such a
limit at every corner once it is set, and to 150 ps at the typical corner until then. The sign-off tool also
holds clock pins to 150 ps at the typical corner and every pin to the Liberty limit.

Failure on bad inputs
---------------------

``make check-negative`` runs each check on a bad input made from the files in tests/checks and passes only when
every check fails with its expected message. The bad inputs are made from release 1.2's build only (its netlist,
RTL, databases and SPEF). No negative case runs on the ECO's layout or on the patched RTL.

It also runs ``make open-nets``, the flow's connectivity check that each closure ECO round makes on its routed
result (flow/open_nets.tcl; doc/spec.rst, clock tree), which is not an own check of the finished layout: sign-off's
routing, parasitics and LVS checks judge that. With a net's parasitics taken out, the net's driver has loads and
no parasitics, and the check names the net as open. Its other case, a driver whose parasitics reach only some of
its loads, was seen on the ninth release 1.2 layout's ECO result, where it named clknet_668
(runs/power_recovery.rst).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - check
     - bad input
     - expected message
   * - ``check-scan``
     - the netlist with the first scan input in the file tied low (scan_broken_link.sed)
     - do not shift as listed
   * - ``check-image``
     - the netlist with ``img_out_data[5]`` left undriven (image_cut_bit.sed)
     - does not follow img_in
   * - ``check-reset-x``
     - the RTL with an unknown reset value for ``res_valid`` (reset_x_lost_reset.sed)
     - a control output is unknown after reset
   * - ``check-clock-skew``
     - build/flow/place.odb, which has no clock tree
     - no clock tree is built
   * - ``check-clock-skew``
     - the final database with ``CLOCK_SKEW_MAX_NS=0.01``
     - register skew ... is over its target of 0.010 ns
   * - ``check-clock-skew``
     - the final database in ``shift`` with ``CLOCK_INSERTION_MAX_NS=0.50``
     - insertion delay ... is over its target of 0.500 ns
   * - ``check-clock-skew``
     - the functional SDC with a 50 ps clock-path slew limit (clock_slew_tight.sdc), fast corner
     - clock tree pins have a slew over their limit
   * - ``check-clock-skew``
     - tests/checks as ``SPEF_DIR``, which holds no SPEF
     - extracted SPEF files for the typ corner
   * - ``check-clock-skew``
     - the slow SPEF without the net of ``clk`` (clock_cut_root.awk)
     - clock net clk has no extracted parasitics
   * - ``check-stall``
     - the functional SDC with 9 ns of setup uncertainty on ``core_clk`` (stall_tight.sdc)
     - negative slack
   * - ``open-nets``
     - the final database with the slow SPEF without the net of ``clk`` (clock_cut_root.awk)
     - open nets in ... : clk

Scripts of the saturation count ECO
-----------------------------------

The ECO (flow/sat_count_eco.tcl) uses three scripts that are not checks. Each prints what it did and stops with a
message on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - what it does
   * - scripts/eco/patched_design.py
     - Rewrites the design description of the patched copy (build/sat_count/src/design.json) so that every
       source, bench file, include folder, data file and the model point at the copy, and adds the copy's case
       folder to every bench run as ``+cases=``. Sign-off therefore names the patched bench's runs with both
       plusargs, and the power workload of signoff/hpf_sat_count.toml is ``test=workload,cases=cases``.
   * - scripts/eco/cone_patch.py
     - Reads the patched synthesized netlist and the slow Liberty, and finds the changed registers by the
       patterns of ``SAT_COUNT_REGISTERS`` (mk/sat_count.mk). From each register's D pin it walks back through
       the logic to registers, ports and constants, and writes the registers, the cells of their input cones
       and the leaves to build/sat_count/flow/patch.json. Each leaf carries its driver or the register pins that
       it reaches, by which the ECO finds it in the layout. The script fails when a pattern matches no register
       or a leaf can be found neither way.
   * - scripts/eco/frozen_except.py
     - Reads the ECO's cell list and summary (sat_count_cells.txt and sat_count_summary.txt in
       build/sat_count/flow) and rewrites signoff/hpf_sat_count.toml. It writes the removed start cells into
       the block of the frozen ``except`` list and sets the ``cells_added`` goal to twice the cells of changed
       logic. It fails when the ECO resized a start cell, since each such cell needs a written reason. You run
       it after an ECO run that changes the cell list, and commit the configuration.

What sign-off covers instead
----------------------------

Timing, hold, port budgets and the skew of port registers, slew, capacitance and fanout are judged by the
sign-off tool at every corner and mode with extracted parasitics. Its verdict on port register skew is binding,
and the own clock check repeats that figure only beside the register skew, insertion delay, tree slew and SRAM
figures that it holds to the project's own targets. Gate-level simulation of the testbench, coverage, mutants, equivalence, crossings, placement,
routing, antennas, the power grid, IR drop, DRC and LVS are also the tool's.
