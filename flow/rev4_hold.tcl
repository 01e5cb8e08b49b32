set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)

source flow/eco_lib.tcl
set ::eco_stage "Shift hold"
set ::new_cells [dict create]
close [open $::env(ECO_NEW_CELLS) w]

# CROSSING ENDPOINTS
# The stage runs under the shift mode's constraints, where the tester pulses
# clk and hclk at the same point of its cycle. The registers that one clock
# captures from the other's are the endpoints to repair.
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
set hclk_registers [all_registers -clock hclk]
set clk_registers [all_registers -clock clk]

proc crossing_paths {} {
  set paths {}
  foreach {from to} [list $::hclk_registers clk $::clk_registers hclk] {
    lappend paths {*}[find_timing_paths -from $from -to [get_clocks $to] -path_delay min -corner fast \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  return $paths
}

proc crossing_endpoints {} {
  set pins [dict create]
  foreach path [crossing_paths] {
    dict set pins [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $pins
}

proc worst_crossing {endpoints} {
  set worst 1e9
  foreach slack [dict values $endpoints] {
    set worst [tcl::mathfunc::min $worst $slack]
  }
  return $worst
}

set endpoints [crossing_endpoints]
if {[dict size $endpoints] == 0} {
  eco_fail "no register path between clk and hclk was found"
}
set before_slack [worst_crossing $endpoints]
puts [format "Shift hold: %d crossing endpoints, worst hold slack %.3f ns at the fast corner" \
  [dict size $endpoints] $before_slack]
report_checks -path_delay min -corner fast -from $hclk_registers -to [get_clocks clk] -group_path_count 5 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/hold_before.rpt

# REPAIR
# Only the output nets of the registers that launch a failing path are free,
# so the delay goes in front of the bridge's multiplexers and synchronizer.
# On the nets into the clk flops it also delayed the functional paths from
# the synchronized request to the same flops, by 0.5 ns more than their slack
# at twelve antennas. Every cell stays where it is, and the delay cells go in
# the free rows, placed like ECO cells.
set free_nets [dict create]
foreach path [crossing_paths] {
  if {[get_property $path slack] >= $::env(HOLD_SLACK_MARGIN)} continue
  set name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set launch [$block findInst [eco_odb_name $name]]
  if {$launch eq "NULL"} {
    eco_fail "no launch register $name in the database"
  }
  foreach iterm [$launch getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set free_nets [$iterm getNet] 1
    }
  }
}
puts "Shift hold: [dict size $free_nets] launch nets free for the repair"
remove_fillers
set held [eco_hold_others $free_nets [dict create]]
set locked [eco_lock_placed [dict create]]
set before [eco_cell_names]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_restore_status $locked
eco_release $held
set repairs [eco_take_new_cells $before]
eco_place_new_cells
filler_placement $::env(FILL_CELLS)
puts "Shift hold: $repairs delay cells added"

# ROUTE
# The nets of the new cells and the freed nets are routed again.
set touched [open $::env(ECO_TOUCHED_NETS) w]
foreach net [dict keys $free_nets] {
  puts $touched [$net getName]
}
close $touched
set rerouted [dict create]
foreach net [eco_route_touched [eco_touched_nets] 1] {
  dict set rerouted [$net getName] 1
}
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
set after_slack [worst_crossing [crossing_endpoints]]
puts [format "Shift hold: worst hold slack %.3f ns at the crossing endpoints after the repair" $after_slack]
report_checks -path_delay min -corner fast -from $hclk_registers -to [get_clocks clk] -group_path_count 5 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/hold_after.rpt

# END
set ::eco_endpoint_pins [dict keys $endpoints]
eco_route_finish 1 $rerouted $repairs [list \
  [format "crossing endpoints %d" [dict size $endpoints]] \
  [format "crossing hold worst before %.3f ns" $before_slack] \
  [format "crossing hold worst after %.3f ns" $after_slack]]
