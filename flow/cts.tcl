source flow/load_corners.tcl
estimate_parasitics -placement

source flow/clock_root.tcl

# CLOCK TREES
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks. hclk gets a tree of its own from its port. The router's own
# options, a bound on skew among them, come from CTS_TOOL_OPTIONS.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_OPTIONS)
file mkdir $::env(REPORTS_DIR)
report_clock_skew -digits 3 > $::env(REPORTS_DIR)/cts_skew_built.txt
source flow/sram_taps.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets follow the tree's latency once clock_tree_built is set, and
# reading the SDC again makes the clocks ideal, so they are propagated again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are repaired at once, so setup is decided at the slow one and
# hold at the fast one. Hold keeps a margin for the SRAMs' input checks.
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source flow/scan_enable_repair.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/cts_placement_faults.txt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# REPORTS
estimate_parasitics -placement
set stage cts
set corners {slow fast}
source flow/report_stage.tcl
