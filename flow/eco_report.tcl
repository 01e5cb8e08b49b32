# SUMMARY
set reports $::env(REPORTS_DIR)
set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup worst slack %.3f ns, total negative slack %.1f ns" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  puts $summary [format "%s hold worst slack %.3f ns" $corner [worst_slack -corner $corner -min]]
}
close $summary

# CHANGED ENDPOINTS
# The worst setup and hold path to each register input that the ECO rewires.
set paths $reports/${stage}_touched_paths.txt
file delete -force $paths
foreach corner {slow fast} {
  foreach pin $eco_endpoint_pins {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] == 0} {
      error "ECO: no pin $pin to report"
    }
    report_checks -path_delay max -corner $corner -to $pins -digits 3 >> $paths
    report_checks -path_delay min -corner $corner -to $pins -digits 3 >> $paths
  }
}
