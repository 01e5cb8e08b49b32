set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
read_guides $::env(GUIDE_IN)

# ANTENNAS
# Diodes go on the global routes, so the detailed router starts from nets that
# already meet the ratios.
file mkdir $::env(REPORTS_DIR)
repair_antennas $::env(DIODE_CELL)
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas_global.txt

# FILL
# Fillers go in before the detailed route, which then routes around them.
# Decap cells are left out of FILL_CELLS, because they break Metal1 spacing
# (M1.b) in the PDK's rule deck.
filler_placement $::env(FILL_CELLS)

# DETAILED ROUTE
detailed_route -verbose 1

# HOLD ON EXTRACTED WIRES
# Extraction reads fast-corner hold about 0.04 ns below the global routes'
# estimate on some register inputs, so hold is repaired once more to the same
# margin. The fillers make way for the buffers and go back before the router
# finishes the touched nets.
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source flow/scan_enable_repair.tcl
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/route_placement_faults.txt
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# REPORTS
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
set stage route
set corners {slow fast}
source flow/report_stage.tcl

set violations 0
if {[file exists $::env(REPORTS_DIR)/route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set summary [open $::env(REPORTS_DIR)/route_summary.txt a]
puts $summary "router DRC violations $violations"
close $summary
