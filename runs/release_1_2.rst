Release 1.2
===========

Release 1.2 is commit 5e0ecf4. It is the power recovery of runs/power_recovery.rst: the ingest's assembly and
hold registers gated by beat and by pixel, a clock tree built and sized for power, placement repair with slew
margins by net class, and a closure ECO that checks every net's connectivity after its route. The views in
views/ were written by ``make handoff`` on the tenth release 1.2 layout (runs/power_recovery.rst) and
committed in 5e0ecf4 before the release build.

The release build was one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 5e0ecf4 outside the
project's workspace, on 8 threads, with nothing pulled into the clone while it ran. It gave ``SIGNOFF PASS hpf``,
with ``power_mw`` 62.94 against the goal of at most 68 mW, and every own check passed. Its route, antenna and
final DEF files are identical to the tenth layout's, as expected with unchanged inputs and a flow that repeats
exactly at 8 threads. This record follows in later commits, which change only documents, records and the project's
checks outside the build.

runs/hpf_routed.png and runs/hpf_congestion.png were drawn from this build by flow/images.py (the recipe of
``make images``), from its final GDS and global-route usage.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - stage
     - time
     - result
   * - placement
     - 249 s
     - setup +0.050 ns at slow, 43,574 placed cells, 51.4% utilization
   * - clock tree
     - 160 s
     - the tree built for power: four slow nets split between two drivers, 302 delay cells, latest register
       1.876 ns at slow on the stage's estimate; setup +0.010 and hold +0.076 ns after repair
   * - global route
     - 198 s
     - 0 overflow, setup +0.081 ns at slow, hold +0.027 ns at fast
   * - detailed route
     - 708 s
     - 0 router violations, 31 antenna pins before the repair
   * - antenna repair
     - 459 s
     - 24 antenna nets before, 0 after, 62 diodes
   * - closure ECO
     - 1,860 s
     - two rounds; the first routed clknet_347 again after DRT-0206 and clknet_668 again after its
       connectivity check; setup +0.109 and hold +0.050 ns on its own extraction, 0 misses, no net open
   * - GDS and hand-off views
     - 323 s
     - the seven views equal to the committed ones; every port within 0.1 ps of the block's own constraints

Sign-off
--------

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 92 s
   PASS  power        4 of 4 items passed, 348 s
   PASS  lvs          10 of 10 items passed, 681 s
   PASS  drc          3 of 3 items passed, 1803 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS hpf: 29 passed; not applicable: lock, frozen, levels, faults, record

The other 23 checks (design, size, bench, placement, structure, antenna, parasitics, electrical, corners, grid,
crossings, equiv, macros, coverage, mutants, clocks, exceptions, constrained, sdc, gatesim, routing, rtl, ir)
passed too. ``goals`` holds the power goal of at most 68 mW. runs/signoff.csv as recorded by this run differs
from release 1.1's in cell area, hold and setup slack, power, synthesized cells, timed endpoints and wire
length.

The lock check is not applicable in a clone outside the project's workspace, and the record check because the
run recorded. The seven rebuilt views (the abstract, both timing models and the four boundary constraint files)
equal the committed ones.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - figure
     - value
   * - power at typical on the workload
     - 62.94 mW (SRAMs 26.37, registers 19.05, clock network 7.55, combinational 9.97, leakage 0.01)
   * - setup slack, worst mode and corner
     - +0.109 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.050 ns (fast)
   * - clock skew, latency, slew (sign-off)
     - 0.237 ns, 1.733 ns, 117.0 ps
   * - port skew (sign-off)
     - 0.115 ns
   * - DRC, LVS, equivalence, rtl, gate-level benches
     - 0 markers, pass, pass, pass, 24 of 24
   * - IR drop
     - 0.89% (10.7 mV)
   * - placed cells, cell area, utilization
     - 47,761, 863,212 um2, 53.1%

The own checks, run by the same ``make signoff`` after sign-off, all passed: four-state reset, scan shift of
7,252 flops in 17 chains, image-bus latency (exactly two cycles through a core reset), the clock trees in both
modes at three corners (``core_clk`` 1.697 to 1.946 ns at slow with the late derate, skew 0.249 ns, worst
tree-pin slew 136.8 ps at typical on ``u_ingest.u_sen_hold_gate.u_gate/CLK``; every SRAM clock ahead of its
earliest capture register) and the stall and broadcast report (doc/integration.rst gives its table)::

   check-clock-skew: core_clk      7174    1.697    1.946    0.249    0.300  u_ahb_regs.frame_count[18]_reg/CLK
   check-clock-skew: clock slew: 11104 pins, worst 136.8 ps at u_ingest.u_sen_hold_gate.u_gate/CLK (core_clk)
   check-clock-skew: PASS in both modes at every corner
   check-stall: PASS at the slow corner, parasitics extracted (build/signoff/hpf/parasitics/slow_1p08V_125C.spef)

Hand-off checks
---------------

The abstract's check found every pin's antenna figures equal to a recount on the routed database::

   check-lef: ok    0 antenna figures missing or unlike the block (365 gate areas, 231 diffusion areas, 4 pins reach nothing)
   check-lef: PASS, 600 signal pins and 2 supply pins as the block has them

The boundary constraints timed every port within 0.1 ps of the block's own constraints, on the hand-off netlist
with its SPEF, one corner a session (build/handoff/sdc_check.txt)::

   hpf_func_slow.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (hwdata[9] setup)
   hpf_func_fast.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (hwdata[20] setup)
   hpf_shift_slow.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (haddr[11] setup)
   hpf_shift_fast.sdc: 1199 port slacks compared, 0 differ by more than 5 ps, largest difference 0.1 ps (img_in_data[2] setup)

``make chip-trial`` on the committed views (:doc:`chip_trial`) routed all 600 pins with 0 overflow and 0
detailed-routing violations, and each antenna control net and timing model outcome was as expected. It was run
in the development checkout on the views of 5e0ecf4, not in the release clone; runs/chip_trial_edge.png is its
picture. ``make check-negative`` of commit 4ea905a was run in a clean clone on a copy of the release build, and each of
its bad inputs failed as required, the hand-off checks' seven and the own checks' eleven, among them the new
case of the ECO's connectivity check (``open-nets ... 1 open nets in build/flow/final.odb: clk``).

Release run
-----------

``signoff run signoff/hpf.toml --release`` ran in the project's main checkout at commit 4ea905a, the record
commit after the release commit 5e0ecf4, with build/ linked to a copy of the release build. The locked limits,
the recorded figures in runs/signoff.csv and the committed views were compared:

::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  drc          3 of 3 items passed, 648 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hpf: 31 passed; not applicable: frozen, levels, faults

This section was added in the commit after 4ea905a, since a commit cannot carry the result of a run on itself.
