# With DEF_IN, the routed layout is read as sign-off reads it, with the
# sign-off helper and the mode's own SDC, and the helper's reference pins are
# recorded. Without it, the routed netlist is read with the hand-off SDC alone.
# Both write the worst slacks of the same path groups.
if {[info exists ::env(DEF_IN)]} {
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF_IN)
} else {
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
read_spef $::env(SPEF_IN)

# CONSTRAINTS
# The helper measures the tree only once clock_tree_built is set. The SDC is
# sourced at the top level, so its budget variables stay readable.
if {[info exists ::env(DEF_IN)]} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
}
uplevel #0 [list source $::env(SDC_IN)]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set facts [open $::env(FACTS_OUT) w]

# REFERENCE PINS AND MEAN ARRIVALS
if {[info exists ::env(DEF_IN)]} {
  set text [read [set file [open $::env(SDC_IN)]]]
  close $file
  foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival $clock gave no reference pin: $words"
    }
    puts $facts "reference $name $clock [get_full_name [lindex $words $at+1]]"
    set registers [dict size [lindex [::clock_arrival::measure $clock] 1]]
    puts $facts [format "mean %s %.6f %d" $clock [mean_clock_arrival $clock] $registers]
  }
} else {
  set helper [expr {[llength [info commands *mean_arrival*]] || [namespace exists ::clock_arrival]}]
  puts $facts "helper [expr {$helper ? {loaded} : {absent}}]"
}

# WORST SLACKS
# Over all paths, and over the paths from the data inputs and to the outputs,
# which the port budgets set.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach {group ends} [list all {} inputs [list -from $data_inputs] outputs [list -to [all_outputs]]] {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$ends] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $facts [format "slack %s %s %s" $check $group [expr {$worst eq "" ? "none" : [format %.6f $worst]}]]
  }
}
puts $facts end
close $facts
