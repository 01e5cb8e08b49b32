set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

# ENDPOINT SLACK OF RELEASE 1.1
# Extracted as the route stage extracts, so that the two compare path by
# path.
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(REV2_NEAR_SLACK) -format end -digits 4 > $::env(BASELINE)
