set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Metal2 and Metal3 give up more room than the stock flat 0.05, because the
# detailed router needs it for pin access there and crowding slows it most.
# Metal4 keeps more, because the via stacks under each TopMetal1 strap already
# take half of the vertical tracks in their gcells, and the register read
# logic at (1650, 1120) um overflowed there by one track at 0.15.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose

# TIMING REPAIR
# Setup and hold are repaired on the global routes' parasitics, with the same
# hold margin as after the tree. The block is then routed afresh, because an
# incremental route of the touched nets left single-track overflows beside the
# straps that a full route clears.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -allow_congestion -verbose

# The new routes move fast-corner hold by a few ps, so hold is repaired once
# more and only the nets of the added buffers are routed.
estimate_parasitics -global_routing
file delete -force $::env(REPORTS_DIR)/groute_congestion.rpt
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source flow/scan_enable_repair.tcl
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/groute_placement_faults.txt
write_guides $::env(GUIDE_OUT)

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# REPORTS
estimate_parasitics -global_routing
set stage groute
set corners {slow fast}
source flow/report_stage.tcl
