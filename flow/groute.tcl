set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Metal2 and Metal3 give up more room than the stock flat 0.05, because the
# detailed router needs it for pin access there and crowding slows it most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose \
  -guide_file $::env(GUIDE_OUT) \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# REPORTS
estimate_parasitics -global_routing
set stage groute
set corners {slow fast}
source flow/report_stage.tcl
