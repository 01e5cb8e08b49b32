# PATHS
set reports $::env(REPORTS_DIR)
foreach name $corners {
  report_checks -path_delay max -corner $name -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 > $reports/${stage}_setup_paths_$name.txt
  report_checks -path_delay min -corner $name -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin} -digits 3 > $reports/${stage}_hold_paths_$name.txt
}
report_clock_skew -digits 3 > $reports/${stage}_skew.txt
report_clock_skew -hold -digits 3 >> $reports/${stage}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# CLOCK LATENCY
foreach name $corners {
  report_clock_latency -corner $name -digits 3 >> $reports/${stage}_skew.txt
}

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set rows [$block getRows]
set x0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "cells %d, cell area %.0f um2, SRAM area %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "core %.0f um2, utilization %.1f%%" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach name $corners {
  puts $summary [format "%s setup worst slack %.3f ns, total negative slack %.1f ns" $name \
    [worst_slack -corner $name -max] [total_negative_slack -corner $name -max]]
  puts $summary [format "%s hold worst slack %.3f ns" $name [worst_slack -corner $name -min]]
}
close $summary
