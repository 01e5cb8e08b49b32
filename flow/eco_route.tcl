set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS)
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)

source flow/eco_lib.tcl
set ::eco_stage "ECO route"

set new_cells [dict create]
foreach name [eco_read_names $::env(ECO_NEW_CELLS)] {
  dict set new_cells $name 1
}

# ECO ENDPOINTS
set eco_endpoint_pins [eco_endpoint_pins $eco_rewires $eco_flops]

# ROUNDS
# Each round routes the touched nets (flow/eco_lib.tcl), extracts, and stops
# once setup at the ECO's endpoints meets ECO_SETUP_MARGIN and hold the frozen
# flow's margin. Otherwise the new cells and touched nets alone are repaired,
# every other net and cell being held, and the cells that the repair adds are
# placed like the new cells. Release 1.1 has no violation of its own, so only
# the ECO's paths can fail. ECO_ROUNDS, 3 unless given, bounds the rounds,
# and the extraction is timed as eco_extract says (flow/eco_lib.tcl).
set rerouted [dict create]
set repairs 0
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  foreach net [eco_route_touched [eco_touched_nets] $round] {
    dict set rerouted [$net getName] 1
  }
  eco_extract
  set setup_slack [tcl::mathfunc::min [worst_slack -corner slow -max] [worst_slack -corner fast -max]]
  set hold_slack [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
  set eco_slack [eco_setup_slack]
  puts [format "ECO round %d: setup worst slack %.3f ns (%.3f ns at the ECO's endpoints), hold worst slack %.3f ns" \
    $round $setup_slack $eco_slack $hold_slack]
  if {($setup_slack >= 0 && $eco_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(HOLD_SLACK_MARGIN)) \
    || $round == $rounds} break

  set before [eco_cell_names]
  # Hold buffers need free sites, which the fillers of the last round took.
  remove_fillers
  set held [eco_hold_all_but_touched]
  set locked [expr {[info exists ::env(ECO_LOCK_START)] ? [eco_lock_placed $::new_cells] : {}}]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  eco_restore_status $locked
  eco_release $held
  incr repairs [eco_take_new_cells $before]
  eco_place_new_cells_filled
}

# END
# Outputs, reports and summary; the stage fails on negative slack at either
# corner, on router violations and on unrouted nets, with its outputs renamed
# (eco_route_finish).
eco_route_finish $round $rerouted $repairs {}
