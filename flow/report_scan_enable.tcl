# The shift mode's worst scan_en paths, timed as sign-off times them: the
# corner's parasitics, propagated clocks and budgets from the mean arrival.
read_db $::env(DB_IN)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# PATHS
set report [open $::env(REPORT) w]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -from [get_ports scan_en]]
  if {[llength $paths] == 0} {
    error "no $side path from scan_en"
  }
  set path [lindex $paths 0]
  puts $report [format "scan_en %s %s slack %.3f ns, arrival %.3f ns, to %s" $::env(CORNER) \
    [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -fields {fanout slew}
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -fields {fanout slew}
