# Flow settings for hpf

# Design
export DESIGN = hpf
export RTL_DIR ?= rtl
export RTL_FILES ?= $(RTL_DIR)/hpf_pkg.sv $(filter-out $(RTL_DIR)/hpf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export BUILD_DIR ?= build/flow
export THREADS = 8

# Kit views as sign-off reads them. SRAM timing comes from the PDK, because the platform's copy
# limits the A_DOUT load to 6.4e-14 pF, which stops repair.
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM).lef
export SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export SDC_FUNC = constraints/hpf_func.sdc
export SDC_SHIFT = constraints/hpf_shift.sdc

# Synthesis
export CLOCK_PERIOD_PS = 8695
export ABC_DRIVER = sg13g2_buf_4
export ABC_LOAD_FF = 6
export TIEHI = sg13g2_tiehi L_HI
export TIELO = sg13g2_tielo L_LO
export KEEP_REGISTERS = stall* bcast_shift* bcast_weight*

# Floorplan
export UTILIZATION = 0.52
# Outline frozen at RTL freeze from the 52% starting utilization of that synthesis (818,340 um2 of cells
# with scan flops and 1,200,819 um2 of SRAMs)
export CORE_SIZE = 2415.84 1610.28
export ASPECT = 1.5
export CORE_MARGIN = 10.08 11.34
export SRAM_CHANNEL = 120
export SRAM_GAP = 100
export SRAM_HALO = 5
export PLAIN_FLOP = sg13g2_dfrbpq_1
export SCAN_FLOP = sg13g2_sdfrbpq_1

# Scan
export CORE_CHAINS = 16
export SCAN_COLUMN_WIDTH = 40
export SYNC_FIRST_STAGE = *.meta_reg

# Power grid
export STRAP_TOP_WIDTH = 2.2
export STRAP_TOP_PITCH = 75.6
export STRAP_SRAM_WIDTH = 1.6
export STRAP_SRAM_PITCH = 12.0

# Placement
# Global placement diverged (GPL-0305) at 0.62 on one netlist during timing-driven reweighting, and
# converged at 0.60 on the same netlist.
export PLACE_DENSITY = 0.60
export TIMING_DRIVEN = 1
export ROUTABILITY_DRIVEN = 0
export SETUP_MARGIN = 0.0
export MAX_UTILIZATION = 70
export MAX_DISPLACEMENT = 600 300
# Repair never uses the smallest buffer, and never upsizes a scan flop, since the flops fixed at their SRAM
# pins could not be legalized again
export REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_sdfrbpq_2
# Each tie cell serves up to eight loads within this distance (um)
export TIE_RADIUS = 40
# Repair aims 40% inside the slew limit on the ingest's stream broadcast (the sen_data and prv_data bits
# fanning out to the beat registers), whose routed and extracted slews came out up to 75% above the global
# route's estimate. Other nets get the margin that their routes need.
export BROADCAST_PORTS = sen_data* prv_data*
export BROADCAST_SLEW_MARGIN = 40
export SLEW_MARGIN = 20
# A repeater of repair is taken a size down where its loads keep their slew target and its paths keep this
# slack (ns), which covers the setup lost from placement to the global route. MAX_TRANSITION is the SDC's limit.
export REPEATER_SLACK = 0.6
export MAX_TRANSITION = 1.0
export CAP_MARGIN = 20

# Trial global route
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.5
# Metal4 and Metal5 run under 20% full, but every wire that leaves a channel between two SRAMs sideways, clock
# nets included, crosses the channel's mouth on them. With the gated ingest the global route ran one track over
# on Metal5 at the west mouth of the channel between SRAMs 2 and 3 at 0.15, and cleared at 0.10.
export ROUTE_ADJUST_UPPER = 0.10
export MOUTH_DEPTH = 20

# Clock tree
# Clock nets keep off the crowded lower layers, and the tree is estimated with the RC of the layers it uses
export CLOCK_LAYERS = Metal4-Metal5
export CLOCK_RC_LAYERS = Metal4 Metal5
export CLOCK_FANOUT_LEAF = 8
export CLOCK_FANOUT_TRUNK = 8
export CLOCK_LEAF_BUFFER = sg13g2_buf_8
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
# A leaf's registers lie within this half perimeter (um). The gated ingest registers are sparse, and eight of
# them can spread over 500 um, which made their leaves the slowest stage of the tree.
export CLOCK_LEAF_SPAN = 200
# Each branch of the root has a driver of its own at the pin, and a trunk wire of up to 1,600 um then keeps
# its slew within the target. Each repeater saved takes about 0.2 ns off the insertion delay.
export CLOCK_REPEATER_DISTANCE = 1600
# A net that fans out to several loads carries all their wire on one driver, so its far loads get a repeater
# past 600 um. On the second gated-ingest layout the top net of the sensor hold gate, four loads 485 to 764 um
# away, read 179 ps of slew at typical even at double width.
export CLOCK_SPREAD_REPEATER_DISTANCE = 600
# Clock nets that span 400 um or more are routed at double width and double spacing on Metal4 and Metal5.
# On the second gated-ingest layout this took the latest register from 2.091 to 1.928 ns at slow and the
# worst clock slew at typical from 187 to 179 ps, on the same tree (runs/power_recovery.rst).
export CLOCK_NDR_LENGTH = 400
# Clock wire resistance (kohm/um) and capacitance (pF/um) of the tree stage, by class, fitted to the extracted
# wire delays of the sixth gated-ingest layout's routed tree (runs/power_recovery.rst). Minimum-width clock
# nets read about 1.5 times the wire delay of one figure of 1.6 ohm and 0.127 fF a micron (the extracted
# 162 long nets of the fourth layout), since each pin climbs to Metal4 and the short nets detour; the nets
# routed at double width read about half of it (clknet_1251: 0.071 against 0.157 ns). With one figure for
# both, the sixth layout's tree stage read its latest register without balancing cells 0.16 ns later than
# the route gave; with these, the registers' arrivals read 0.017 ns early on average (standard deviation
# 0.034 ns).
export CLOCK_WIRE_RC = 1.6e-3 1.9e-4
export CLOCK_WIDE_WIRE_RC = 0.7e-3 1.27e-4
export CLOCK_NDR_WIDTH = 0.4
export CLOCK_NDR_SPACING = 0.42
# Clock buffers are sized from the smallest up until their loads' slew at the slow corner is within the
# limit. Slow slews run 1.54 times the typical ones in the kit's buffer tables, so the 150 ps typical target
# is 230 ps at slow. Leaf slews read about 1.2 times their placement estimate once routed globally, so the
# leaves aim at 140 ps. The trunk keeps sharper edges, since each of its stages adds to the insertion delay.
export CLOCK_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW = 0.14
export CLOCK_TRUNK_SLEW = 0.08
# A net whose loads' slew at slow is over this (ns) even from the largest buffer has its loads split between two
# drivers. Such nets carry several loads spread over hundreds of microns on one driver, and their routed slews
# read up to 1.35 times the tree's estimate: on the seventh gated-ingest layout clknet_338, eight loads over 856
# um, read 144 ps at slow in the tree stage and 194 ps at slow and 152 ps at typical once routed, against the
# 150 ps target. A net at 120 ps would read about 162 ps at slow and 127 ps at typical.
export CLOCK_SPLIT_SLEW = 0.12
export CLOCK_DELAY_BUFFER = sg13g2_buf_2
# Delay of the first sg13g2_buf_2 of a chain and of each one ahead of it at the slow corner, as routed
export CLOCK_DELAY_FIRST = 0.19
export CLOCK_DELAY_UNIT = 0.105
export CLOCK_BALANCE_TOLERANCE = 0.13
export CLOCK_BALANCE_ROUNDS = 8
# A delay cell of an earlier round is taken back where its branch ends this far past the latest register (ns)
export CLOCK_BALANCE_TRIM = 0.03
# The closure ECO balances the routed tree by sizing its buffers until the core clock's skew and its latest
# register at slow are within these (ns), 0.05 ns inside the 0.30 and 2.00 ns targets, in at most
# CLOCK_TRIM_ROUNDS steps of one buffer each. A larger buffer must fit within CLOCK_TRIM_MOVE (um) of where the
# buffer stands, and a smaller one must keep its loads' slew within CLOCK_TRIM_SLEW (ns) at slow, about 130 ps
# at typical against the 150 ps target (slow slews run 1.54 times the typical ones, above).
export CLOCK_TRIM_SKEW = 0.25
export CLOCK_TRIM_LATEST = 1.95
export CLOCK_TRIM_ROUNDS = 100
export CLOCK_TRIM_MOVE = 40
export CLOCK_TRIM_SLEW = 0.20
# Only buffers whose nets span at most this (um) are resized, since the ECO's router brought long clock nets
# back longer (clknet_239 from 927 to 1,571 um in the first ECO round of the sixth layout)
export CLOCK_TRIM_SPAN = 300
export HOLD_MARGIN = 0.1

# Global route
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN = 20
export GRT_HOLD_MARGIN = 0.03
# Setup lost 0.2 ns from the global route's estimate to extraction on the first layout of this tree
export GRT_SETUP_MARGIN = 0.15
export GRT_SETUP_FLOOR = -0.1

# Detailed route
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITERATION = 64

# Antenna repair after detailed routing. Each round repairs what the last route left and stops once none
# is left. On the third gated-ingest layout three rounds took 36 nets to 1, a double-width clock net whose
# six delay cells' small gates stood at 201 against the ratio of 200 after the third round's diode.
export ANTENNA_ROUNDS = 5

# Closure ECO on extracted parasitics. ECO_PARASITICS may also be spef (sign-off's files) or auto, which takes
# sign-off's files when they are newer than the input database.
export ECO_PARASITICS = extract
export ECO_SPEF_DIR = build/signoff/$(DESIGN)/parasitics
export ECO_RC_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
# Slew and capacitance margins of the ECO's repair, in percent, against extracted parasitics
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 10
# Rounds at most: a further round runs only where the last one's extraction shows a miss
export ECO_ROUNDS = 3


# Stream out
export KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
export CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds
