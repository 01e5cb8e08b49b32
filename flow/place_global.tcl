source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Stitched by location now, ahead of the repairs, so that the chain nets and
# the scan ports are buffered with the rest.
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
# Every switching port gets its own buffer. test_mode is held by case analysis
# in the functional mode and still needs buffers for its fanout.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports

write_db $::env(DB_OUT)
