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

# buffer_ports leaves out the inputs held by case analysis, and scan_en, held
# low in the functional mode, switches in the shift mode.
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [$scan_en_net getName] \
  -buffer_name scan_en_port -net_name scan_en_port
estimate_parasitics -placement
repair_design -case_ports

write_db $::env(DB_OUT)
