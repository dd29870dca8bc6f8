Brixham-HPF own checks
======================

The block ``hpf`` is signed off by the installed ``signoff`` command, which judges the testbench, equivalence,
crossings, timing in both modes at both corners, the layout and the power grid. A few properties of this block
are outside what it measures: the scan chains, unknown values after reset in four-state simulation, the image
bus latency, clock insertion delay and SRAM clock skew, and the stall and broadcast report that goes with the
hand-off. The scripts described here measure those. Each prints its progress, ends with one line that holds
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
     - clock insertion delay over every register, the offset of each port register from the mean register
       arrival of its clock, and each SRAM ``A_CLK`` against its own capture registers, at the slow and fast
       corners
     - 500 ps on ``core_clk`` and 600 ps on ``hclk`` for port registers; an SRAM clock no later than its
       earliest capture register
     - sign-off tool's timing help, clocks; specification, pipeline (read margin)
   * - ``check-stall``
     - worst setup slack and transition on ``stall``, ``bcast_shift*``, ``bcast_weight*`` and their buffer
       trees, slow corner
     - slack of at least 0 and transition of at most 2.507 ns
     - SDC and the slow standard cell Liberty

The port register limit is the larger of 3% of the period and 500 ps, as the sign-off tool states it for a block
with macros. The SRAM
read leaves about 1.0 ns for the wire and for any lateness of the SRAM clock against the capture registers, so
an SRAM clock may not arrive after its earliest capture register. Each SRAM clock hangs ahead of its capture
bank's clock gate, so it arrives earlier, which lends time to the read and takes it from the SRAM inputs. Insertion delay has no limit in the requirements, so it is reported
only. A port register is a register whose data input is reached from an input port, or whose output reaches an
output port, through logic. Clock, reset and test control ports are left out.

Running the checks
------------------

By default the checks read the final database, build/flow/final.odb, and the netlist that is written from it
into build/checks/final.v. You choose another database with ``CHECK_DB`` or a netlist with ``NETLIST``. The
netlist of any database in build/flow is written on demand, for example:

.. code-block:: sh

   make check-scan NETLIST=build/checks/place.v
   make check-clock-skew check-stall CHECK_DB=build/flow/place.odb
   make check-reset-x

The scan check compares against ``SCAN_CHAINS`` (default build/flow/scan_chains.txt), which the flow writes when
it stitches the chains. The timing checks read the extracted parasitics of the sign-off run
(build/signoff/hpf/parasitics/slow.spef and fast.spef) when they exist, and otherwise estimate them from
placement. Every figure printed then says ESTIMATED.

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

Clock skew and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script reads the database at one corner with the functional SDC, ``scan_en`` held low as in sign-off, and
propagated clocks. Latency is the late arrival of the rising edge at a clock pin, with the SDC's 5% derate. The
mean of each clock is taken over all its registers, SRAMs apart. A database without a clock tree, such as
place.odb, is refused with the message that no clock tree is built.

Stall and broadcast
~~~~~~~~~~~~~~~~~~~

The registers are found by name (``stall``, ``bcast_shift``, ``bcast_weight``, with any index), and every net
driven by a buffer whose input is one of their nets is added, to any depth. For each group the script prints the
number of nets and loads, the worst setup slack on any pin of those nets and the worst transition at a load. On
a database without a clock tree the clocks stay ideal, so the figures are an estimate.

Clock-path slew
~~~~~~~~~~~~~~~

The SDC sets no ``set_max_transition -clock_path``, so no own check of clock-path slew is needed. The sign-off
tool still holds clock pins to 150 ps at the typical corner and every pin to the Liberty limit.

Failure on bad inputs
---------------------

``make check-negative`` runs each check on a bad input made from the files in tests/checks and passes only when
every check fails with its expected message.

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
   * - ``check-stall``
     - the functional SDC with 9 ns of setup uncertainty on ``core_clk`` (stall_tight.sdc)
     - negative slack

What sign-off covers instead
----------------------------

Timing, hold, port budgets and the skew of port registers, slew, capacitance and fanout are judged by the
sign-off tool at every corner and mode with extracted parasitics. Its verdict on port register skew is binding,
and the own clock check repeats that figure only beside the insertion delay and SRAM figures that the tool does
not report. Gate-level simulation of the testbench, coverage, mutants, equivalence, crossings, placement,
routing, antennas, the power grid, IR drop, DRC and LVS are also the tool's.
