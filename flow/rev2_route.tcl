# REV2 ROUTE STAGE
# Routes the nets of the cells that the place stage freed or added, and every
# net that touched them, incrementally and in up to three rounds, comparing
# every near-critical endpoint with release 1.1 at the same extraction and
# repairing the new cells between rounds. Fails on negative slack, router
# violations and unrouted nets.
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

# LOST SLACK
# Each endpoint is compared with its own slack in release 1.1, read from the
# same extraction. An endpoint within REV2_NEAR_SLACK that has lost more than
# REV2_SLACK_LOSS, or that is new, lies on a path that revision 2 touched:
# through a load that the ECO added to a release net, or beside a new wire
# that couples to it. They are listed in the route summary. Buffering the
# new loads apart and spacing the new wires were both tried, and both lost
# more slack than they gained. Freeing the release nets on their worst paths
# for the repair left every slack as it was: the repair added no cell there.
proc read_endpoints {path} {
  set slacks [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  close $file
  if {[dict size $slacks] == 0} {
    error "Rev2 route: no endpoint read from $path"
  }
  return $slacks
}
set baseline [read_endpoints $::env(BASELINE)]

proc lost_endpoints {round} {
  set path $::env(REPORTS_DIR)/route_endpoints_$round.txt
  report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(REV2_NEAR_SLACK) -format end -digits 4 > $path
  set lost {}
  dict for {pin slack} [read_endpoints $path] {
    if {![dict exists $::baseline $pin]} {
      lappend lost [list $pin $slack {}]
    } elseif {$slack < [dict get $::baseline $pin] - $::env(REV2_SLACK_LOSS)} {
      lappend lost [list $pin $slack [dict get $::baseline $pin]]
    }
  }
  return [lsort -real -index 1 $lost]
}

# WEAK DRIVERS ON PATHS THAT LOST SLACK
# On the worst path to each endpoint that lost slack, a release net whose
# driver's output slews by more than REV2_BUFFER_SLEW ns at the slow corner
# is a long wire on a weak cell, to which the new wires beside it add
# coupling. A buffer after its driver takes the wire; the release cells stay
# as they are. Each such net is buffered once.
set buffered [dict create]
proc buffer_weak_drivers {lost} {
  set added {}
  foreach item $lost {
    foreach path [find_timing_paths -path_delay max -corner slow -to [get_pins [lindex $item 0]] -group_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [$::block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $::buffered [$net getName]] \
          || [dict exists $::new_cells [$inst getName]] || [llength [$net getBTerms]] > 0} continue
        set slew [get_property $pin slew_max]
        if {$slew < $::env(REV2_BUFFER_SLEW)} continue
        dict set ::buffered [$net getName] 1
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $::env(REV2_BUFFER_CELL) -net [get_nets [$net getName]] \
          -buffer_name rev2_wire -net_name rev2_wire]
        $net setDoNotTouch $kept
        lappend added [get_full_name $buffer]
        puts [format "  buffered %s after %s (%s), slew %.3f ns, for %s" [$net getName] [$inst getName] \
          [[$inst getMaster] getName] $slew [lindex $item 0]]
      }
    }
  }
  return $added
}

# ROUNDS
# Each round routes the touched nets (flow/eco_lib.tcl), extracts, and stops
# once setup at the ECO's endpoints meets ECO_SETUP_MARGIN and hold the frozen
# flow's margin. Otherwise the new cells and touched nets alone are repaired,
# every other net and cell being held, and the cells that the repair adds are
# placed like the new cells.
set rerouted [dict create]
set repairs 0
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  foreach net [eco_route_touched [eco_touched_nets] $round] {
    dict set rerouted [$net getName] 1
  }
  extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
  set setup_slack [tcl::mathfunc::min [worst_slack -corner slow -max] [worst_slack -corner fast -max]]
  set hold_slack [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
  set eco_slack [eco_setup_slack]
  set lost [lost_endpoints $round]
  puts [format "Round %d: setup worst slack %.3f ns (%.3f ns at the ECO's endpoints), hold worst slack %.3f ns, %d endpoints lost slack" \
    $round $setup_slack $eco_slack $hold_slack [llength $lost]]
  foreach item [lrange $lost 0 9] {
    puts "  lost: $item"
  }
  if {($setup_slack >= 0 && $eco_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(HOLD_SLACK_MARGIN)) \
    || $round == $rounds} break

  set before [eco_cell_names]
  # Hold buffers need free sites, which the fillers of the last round took.
  # Release cells stay locked through the repairs, which legalize as they go.
  remove_fillers
  set locked [eco_lock_placed $new_cells]
  set wire_buffers [buffer_weak_drivers $lost]
  puts "Round $round: [llength $wire_buffers] buffers after weak drivers on the paths that lost slack"
  set held [eco_hold_all_but_touched]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  eco_release $held
  incr repairs [eco_take_new_cells $before]
  eco_place_new_cells_filled
  eco_restore_status $locked
}

# END
# Outputs, reports and summary; the stage fails on negative slack at either
# corner, on router violations and on unrouted nets, with its outputs renamed
# (eco_route_finish).
eco_route_finish $round $rerouted $repairs [list "endpoints that lost slack [llength $lost]"]
