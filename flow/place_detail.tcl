source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED PLACEMENT
detailed_placement
improve_placement
file mkdir $::env(REPORTS_DIR)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/placement_faults.txt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# TIMING
estimate_parasitics -placement
source flow/report_timing.tcl
