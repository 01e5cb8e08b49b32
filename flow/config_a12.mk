# The derivative at twelve antennas takes every setting of the ten-antenna
# block but those below.
include flow/config.mk

# DESIGN
export DESIGN_NAME = combining_core_a12
export DESIGN_TOP = combining_core_a12
ANTENNAS = 12

# BUILD FOLDER
BUILD_DIR = build/combining_core_a12
PICTURE_PREFIX = combining_core_a12_

# SYNTHESIS
# The shared modules and the derivative's own top.
RTL_FILES += $(RTL_DIR)/combining_core_a12.sv

# FLOORPLAN
# With 35 sites west the 3:2 die leaves 17.37 um east of the core, so the west
# margin takes one site more to stay the wider one.
export CORE_MARGIN_WEST_SITES = 36
FLOORPLAN_SELFTEST_DIE_WIDTH = 2701440

# CLOCK TREE AND ROUTING
# Timing repair after the tree left two scan_en tree buffers over the fanout
# limit of 8 here (16 and 9 loads), so the tree is repaired again with scan_en
# free after each round of timing repair.
export SCAN_ENABLE_REPAIR = 1

# THREADS
# CI runs this level beside the ten-antenna one, which takes eight threads.
THREADS = 4
CI_JOBS = 4

# FROZEN OUTLINE
# Fixed at the RTL freeze, so that a later netlist cannot move the LEF that
# the chip holds. The core is the 3:2 outline that 56% gave on the frozen
# netlist, and the floorplan check holds the utilization to 56% on it.
export CORE_AREA = 17.28 11.34 2699.04 1799.28
export DIE_AREA = 0 0 2715.93 1810.62

# SPARE CELLS
# Groups that the plan sizes for the rows of this level.
# Nets of the rev2 layout that its ECO stage routes again, each with its
# reason.
REV2_REROUTE_NETS = flow/rev2_reroute_a12.txt
# The level of the clock tree below the port at which the spare flops' own
# tree hangs. At the fourth level the spare tree, deeper at this size,
# clocked its flops up to 0.24 ns after the latest functional flop (run 48),
# so it hangs one level higher.
SPARE_CLOCK_LEVEL = 3
export SPARE_GROUPS_PLANNED = 105
