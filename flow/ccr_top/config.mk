# DESIGN
export DESIGN_NAME = ccr_top
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE ?= constraints/ccr_top.sdc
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
# The south strip is 270 um deep, not 230, and the FIFO SRAMs stand 120 um apart, so that the
# configuration and dump buses find horizontal tracks above the SRAMs. Margins hold the ring.
export SIDE_MARGIN = 15
export EDGE_MARGIN = 17.5
export CHANNEL_WIDTH = 30
export NORTH_BAND = 30
export SOUTH_STRIP = 270
export FIFO_GAP = 120
export MACRO_HALO = 2
export SOUTH_PIN_PITCH = 0.96
export PIN_LAYERS_SOUTH = Metal2 Metal4
export TIE_SEPARATION = 2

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

# PLACEMENT
export PLACE_DENSITY = 0.6
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export SETUP_SLACK_MARGIN = 0.0
export ROUTE_ADJUST_METAL2 = 0.5
export ROUTE_ADJUST_METAL3 = 0.2
