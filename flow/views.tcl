# One corner a session, because with several corners loaded a view takes the
# slow corner's clock-to-output delays and hides hold misses at the top.
read_db $::env(DB_IN)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(SETRC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $::env(LIB_OUT)
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
