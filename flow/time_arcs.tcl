# The same boundary paths are timed in the routed block and in a wrapper
# around its timing model, both under the views' SDC with its derates.
if {[info exists ::env(MODEL_LIB)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(MODEL_LEF)
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(DESIGN_NAME)_wrapper
} else {
  read_db $::env(DB_IN)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(MODEL_LIB)]} {
  read_spef $::env(SPEF_IN)
}

# ARCS
# The worst path from an input port or to an output port, at each side.
set report [open $::env(REPORT) w]
foreach name $::env(ARCS) {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 $direction $port]
    if {[llength $paths] == 0} {
      puts $report "arc $name $side none"
      continue
    }
    set path [lindex $paths 0]
    set clock [get_property [get_property $path endpoint_clock] full_name]
    puts $report [format "arc %s %s %.4f %s" $name $side [get_property $path slack] $clock]
  }
}
puts $report end
close $report
