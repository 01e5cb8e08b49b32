# DESIGN
export DESIGN_NAME = combining_core
export DESIGN_TOP = combining_core
ANTENNAS = 10
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# The standard cells' views are the OpenROAD platform's, as sign-off reads them.
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_CELLS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/lef/$(cell).lef)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl
export SITE = CoreSite

# BUILD FOLDER
BUILD_DIR = build

# SYNTHESIS
# Every module of the RTL folder but the derivative's top.
export SDC_FILE = constraints/func.sdc
export RTL_DIR = rtl
RTL_FILES = $(filter-out $(RTL_DIR)/combining_core_a12.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# FLOORPLAN
# The core is a 3:2 rectangle, long side east-west, sized so that the cells
# after the scan swap and the six SRAMs fill CORE_UTILIZATION percent of it.
# The die is 3:2 as well. Three rows south and north and 35 sites west keep the
# core on the site and track grid, and the east margin takes the rest.
export CORE_UTILIZATION = 56
export CORE_WIDTH_OVER_HEIGHT = 1.5
export DIE_WIDTH_OVER_HEIGHT = 1.5
export CORE_MARGIN_ROWS = 3
export CORE_MARGIN_WEST_SITES = 35
export MACRO_HALO = 40
export MACRO_PIN_HALO = 15
export DELAY_CHANNEL = 170
export DELAY_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export COVARIANCE_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
# The floorplan check's self-test narrows the die to a ratio of 1.492 (DEF units).
FLOORPLAN_SELFTEST_DIE_WIDTH = 2509440

# PINS
export PIN_LAYER_WEST = Metal3
export PIN_LAYER_EAST = Metal3
export PIN_LAYER_NORTH = Metal4
export PIN_PITCH_WEST = 1.68
export PIN_PITCH_EAST = 3.36
export PIN_PITCH_NORTH = 3.84

# POWER GRID
export GRID_STRAP_WIDTH = 4.0
export GRID_STRAP_PITCH = 75.6
export GRID_METAL5_WIDTH = 1.4
# An even number of rows, a VDD and a VSS strap in each.
export GRID_METAL5_PITCH_ROWS = 60
export GRID_SRAM_STRAP_WIDTH = 2.0
export GRID_SRAM_STRAP_PITCH = 20.0

# PLACEMENT
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.62

# CLOCK TREE
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/lib/$(cell)_fast_1p32V_m55C.lib)
# Liberty's fanout limit of 8 binds the clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_ROOT_CELL = sg13g2_buf_16
# Each level moves an SRAM clock pin about 0.15 ns earlier at the slow corner.
export SRAM_TAP_LEVELS = 2
export HOLD_SLACK_MARGIN = 0.1
# Off here: the tree kept within its fanout limit through the timing repairs.
export SCAN_ENABLE_REPAIR = 0

# TYPICAL CORNER
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/lib/$(cell)_typ_1p20V_25C.lib)

# ROUTING
export DIODE_CELL = sg13g2_antennanp
# Decap cells break the PDK's Metal1 spacing rule, so only fillers fill the rows.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# GDS
# The kit's own layouts of the cells and SRAMs. The SRAMs' bit-cell helper
# cells are empty in the kit.
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_FILES = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/sg13g2_sram/gds/$(cell).gds)
export GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# SPARE CELLS
# Groups that the plan sizes for the rows of this level.
# Nets of the rev2 layout that its ECO stage routes again, each with its
# reason.
REV2_REROUTE_NETS = flow/rev2_reroute.txt
# The level of the clock tree below the port at which the spare flops' own
# tree hangs. At the fourth level the spare flops were clocked within the
# functional flops' arrivals.
SPARE_CLOCK_LEVEL = 4
export SPARE_GROUPS_PLANNED = 90
