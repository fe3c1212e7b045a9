# DESIGN
export DESIGN_NAME = ccr_top
export RTL_FILES ?= $(PATCHED_RTL_FILES)
export SDC_FILE ?= constraints/ccr_top.sdc
# The layout is built to the 150 MHz grade (clk_core and the quadrant clock at 6.667 ns), and
# signed off at that period and at the specification's 7.5 ns. The SDC reads CORE_PERIOD.
export CORE_PERIOD = 6.667
export CLOCK_PORT = clk_core

# QUADRANT VIEWS
# The quadrant is a black box here, read from the views that its own flow writes.
QUADRANT_VIEWS ?= build/ccr_quadrant/views
export QUADRANT_LEF = $(QUADRANT_VIEWS)/ccr_quadrant.lef
export QUADRANT_SLOW_LIB = $(QUADRANT_VIEWS)/ccr_quadrant_slow.lib
export QUADRANT_FAST_LIB = $(QUADRANT_VIEWS)/ccr_quadrant_fast.lib

# SYNTHESIS
# The SRAM's Liberty comes last, after the quadrant's.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_sdf*

# FLOORPLAN
# Quadrants sit side by side with channels of about 30 um, under a north band of about 30 um.
# The south strip is 280 um deep, not 230, and the FIFO SRAMs stand 600 um apart, so that the
# crossings, the controller and the estimator have the strip's full height in its middle and
# the buses that pass over the SRAMs find horizontal tracks. Margins hold the ring.
export SIDE_MARGIN = 15
export EDGE_MARGIN = 17.5
export CHANNEL_WIDTH = 30
export NORTH_BAND = 30
export SOUTH_STRIP = 280
export FIFO_GAP = 600
export MACRO_HALO = 2
export SOUTH_PIN_PITCH = 0.96
export PIN_LAYERS_SOUTH = Metal2 Metal4
export TIE_SEPARATION = 2
# Place shares the tie cells: at most 7 pins each, along one edge of one SRAM or inside one bin
# of 40 um. The router's antenna repair can add a diode to a tie net (to eight BIST pins of a
# FIFO SRAM in one run), and the diode counts as a load, so seven keep the net within the
# library's fanout limit of 8.
export TIE_MAX_FANOUT = 7
export TIE_BIN = 40

# POWER GRID
# The TopMetal2 straps are wider than 5 um, so they keep 6 um to each other and to the ring
# (TM2.bR). The ring's lines are 5 um wide, which the rule does not count as wide.
export PDN_TCL = flow/ccr_top/pdn.tcl
export RAIL_WIDTH = 0.44
export RING_WIDTH = 5.0
export RING_SPACING = 3.0
export RING_OFFSETS = 2 4 2 4
export TM1_STRAP_WIDTH = 4.0
export TM1_STRAP_SPACING = 6.0
export TM1_STRAP_PITCH = 60
export TM2_STRAP_WIDTH = 10.0
export TM2_STRAP_SPACING = 6.0
export TM2_STRAP_PITCH = 60
export M5_STRAP_WIDTH = 2.2
export M5_STRAP_PITCH = 20

# SCAN
# Chains 16 and 17 take clk_core, 18 the hclk tree and 19 the clk_rd tree.
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_CLOCKS = 16 clk_core 17 clk_core 18 hclk 19 clk_rd

# SPARE CELLS
# Clusters on the spare map's grid, placed after tie sharing. They keep the macros' own halo,
# so that the congested region's south edge above the FIFO SRAM u_sram_hi takes clusters too.
export SPARE_MAP = flow/ccr_top/spare_map.txt
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_MACRO_CLEARANCE = 2

# PLACEMENT
export PLACE_DENSITY = 0.6
export PORT_BUFFER_CELL = sg13g2_buf_4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Repair keeps 0.1 ns of setup in hand. The SDC holds data edges to 0.5 ns at the slow corner,
# and repair keeps a little inside that and more inside the cells' 0.3 pF.
export SETUP_SLACK_MARGIN = 0.1
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN = 20
export ROUTE_ADJUST_METAL2 = 0.5
export ROUTE_ADJUST_METAL3 = 0.2

# CLOCK TREE
# The trunk is built by script (clock_trunk.tcl) and the builder adds the trees below its taps.
# Trunk wires longer than a segment get a repeater; at 800 um a shift line's repeater saw
# 0.155 ns at the typical corner, over the clock-path limit. The quadrant leaves aim at 4.6 ns,
# close to the front end's launch at 5.1 ns, because every nanosecond below it comes off the
# event inputs' 3.8 ns. The 0.5 ns left covers the spread of the leaves and the derates under
# the cap of 5.1 ns, which an aim of 4.7 ns missed by 3 ps on the sign-off extraction. clk_rd is
# delayed to a mean of 2.33 ns, so that its latest register stays 50 ps under the readout
# neighbour's 2.7 ns (the margin for a later metal-only change). The sign-off extraction read
# the latest register 0.30 ns over the flow's mean at the former aim of 2.40 ns (2.698 ns).
export BUS_CLOCK_PORT = hclk
export READ_CLOCK_PORT = clk_rd
export CLOCK_ROOT_CELL = sg13g2_buf_16
export CLOCK_TRUNK_CELL = sg13g2_buf_8
export CLOCK_DELAY_CELL = sg13g2_buf_2
export CLOCK_TRUNK_SEGMENT = 600
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export CLOCK_LEAF_LATENCY = 4.6
export READ_CLOCK_LATENCY = 2.33
# A FIFO SRAM with no clk_rd register within this reach of its clock pin gets a line of its own,
# with segments of at most this length.
export READ_CLOCK_SRAM_REACH = 300
export READ_CLOCK_SRAM_SEGMENT = 900
# Stages of clk_rd's delay behind the mux, ahead of the registers' tree
export READ_CLOCK_TREE_STAGES = 2
# Registers clocked late for the estimator's compare, and by how many delay buffers
export CLOCK_LATE_LOADS = u_rate_est.level*
export CLOCK_LATE_STAGES = 2
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.1
export CTS_MAX_SLEW = 0.1
# A tree driver whose pins see more than this at the slow corner on the placement's estimate
# is sized up, so that the clock-path limit of 0.15 ns at the typical corner keeps 20 ps in hand.
export CTS_DRIVER_SLEW = 0.15
# The builder bounds slew at the registers only. Its upper levels crossed the 2.8 mm strip in
# one wire and reached 0.27 ns at the slow corner on the sign-off extraction, over the 0.22 ns
# clock-path limit, so a tree wire is cut at 300 um.
export CTS_BUF_DISTANCE = 300
# Hold into the FIFO SRAMs needs margin at the fast corner. Shift mode has port delays of its
# own, so its hold is repaired under its SDC as well.
export HOLD_SLACK_MARGIN = 0.1
export HOLD_MODE_SDC_FILES = constraints/ccr_top_shift.sdc
export HOLD_MODE_MARGIN = 0.1
export HOLD_MODE_SCAN_EN = 1
# The repair's padding of narrowly met ends is kept up to global routing. Without it at every
# stage (run a9, at a slew margin of 80 %) the ECO put 3,441 delay cells on the event inputs.
# The ECO itself leaves it out (eco.tcl).
export HOLD_NARROW_PADDING = 1

# ROUTING
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ECO_SETUP_MARGIN = 0.1
# A last repair of setup under the crosstalk terms on the routed wires, with the late nets' new
# spacing rules routed
export ECO_CROSSTALK_ROUND = 1
# Hold margin of the repairs under the router's crosstalk terms (global routes and ECO), whose
# slack already holds what neighbours take. At 0.02 ns three shift-mode ends at the slow corner
# came out 8 ps short in the crosstalk check (x5).
export CROSSTALK_HOLD_MARGIN = 0.05
# Area that setup repair may spend for 1 % of period under those terms, in per cent
export CROSSTALK_AREA_PER_PERIOD = 10

# REPAIR
# No buffers for crosstalk, which no limit asks for (see the floorplan stage)
export NOISE_CURES = 0
