# DESIGN
export DESIGN_NAME = ccr_quadrant
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE ?= constraints/ccr_quadrant.sdc
export CLOCK_PORT = gclk
# The layout is built to the 150 MHz grade (clk_core and the quadrant clock at 6.667 ns), and
# signed off at that period and at the specification's 7.5 ns. The SDC reads CORE_PERIOD.
export CORE_PERIOD = 6.667

# SYNTHESIS
# Synthesis maps to plain flops only, and the scan stage swaps them.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_sdf*

# FLOORPLAN
export MACRO_PLACE_TCL = flow/ccr_quadrant/macros.tcl
# The die is 3,167 sites by 255 rows, and the core keeps one row and six sites clear of each edge.
export DIE_AREA = 0 0 1520.16 963.90
export CORE_AREA = 2.88 3.78 1517.28 960.12
# Least gaps beside and between the SRAMs, rows under the lower SRAM row for the south pins'
# wiring, and the least channel between the two rows.
export SRAM_SIDE_GAP = 30
export SRAM_MIDDLE_GAP = 50
export SRAM_GAP_TOTAL = 114
export SRAM_SOUTH_ROWS = 9
export SRAM_CHANNEL = 100
export SRAM_HALO = 10
export NORTH_PORTS = gclk rst_n ev_code_start ev_valid ev_time
export PIN_LAYERS_NORTH = Metal2 Metal4
export PIN_LAYERS_SOUTH = Metal2 Metal4
export SOUTH_PIN_SPAN = 200
export TIE_SEPARATION = 2
# Place shares the tie cells: at most 8 pins each (the library's fanout limit), along one edge
# of one SRAM or inside one bin of 40 um.
export TIE_MAX_FANOUT = 8
export TIE_BIN = 40
# No buffers for crosstalk, which no limit asks for (see the floorplan stage)
export NOISE_CURES = 0

# POWER GRID
export PDN_TCL = flow/ccr_quadrant/pdn.tcl
export SUPPLY_PIN_LAYER = TopMetal1
export RAIL_WIDTH = 0.44
export M5_STRAP_WIDTH = 2.2
export M5_STRAP_PITCH = 37.8
export M5_STRAP_OFFSET = 4
export TM1_STRAP_WIDTH = 4.0
export TM1_STRAP_PITCH = 76.8
export TM1_STRAP_OFFSET = 20

# SCAN
export SCAN_CHAINS = 4
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SYNC_FIRST_STAGE = *.meta*

# SPARE CELLS
# Clusters on the spare map's grid, placed after tie sharing. They keep the SRAMs' halo.
export SPARE_MAP = flow/ccr_quadrant/spare_map.txt
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_MACRO_CLEARANCE = 10

# PLACEMENT
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SETUP_SLACK_MARGIN = 0.0
# Repair keeps edges a little inside the SDC's 0.5 ns, which the ECO's rerouted nets can
# otherwise pass by a few per cent at sign-off
export REPAIR_SLEW_MARGIN = 10

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets, so leaf clusters take 8 pins at most. The
# plan leaves 0.2 ns of nominal spread inside the quadrant.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_MAX_SLEW = 0.15
# Hold into the SRAMs needs margin at the fast corner. Shift mode gets less, because its hold
# cells land on the event inputs, where a delay cell costs about 2.5 times as much setup at
# the slow corner as it gives hold at the fast one.
export HOLD_SLACK_MARGIN = 0.1
export HOLD_MODE_SDC_FILES = constraints/ccr_quadrant_shift.sdc
export HOLD_MODE_MARGIN = 0.05

# ROUTING
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# The ECO aims a little past zero, because sign-off extracts with its own rules.
export ECO_SETUP_MARGIN = 0.05
# Hold margin of the repairs under the router's crosstalk terms (global routes and ECO), whose
# slack already holds what neighbours take
export CROSSTALK_HOLD_MARGIN = 0.02
# Area that setup repair may spend for 1 % of period under those terms, in per cent
export CROSSTALK_AREA_PER_PERIOD = 10

# UTILIZATION
# The routed target is 52% (50 to 54) of standard cells, fill and decap excluded, and macros
# over the core. Repair adds about 1.6 points after global placement, and the clock tree with
# hold repair about 1.1 after detailed placement, so the earlier stages get earlier windows.
export UTILIZATION_GPLACE = 47 51
export UTILIZATION_PLACE = 48.5 52.5
export UTILIZATION_ROUTED = 50 54

# VIEWS
# Clock insertion inside the quadrant that views of the placed database assume, until the
# tree is built.
export PLANNED_CLOCK_LATENCY = 2.2
