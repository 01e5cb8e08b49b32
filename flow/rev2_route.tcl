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

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

set new_cells [dict create]
foreach name [read_names $::env(ECO_NEW_CELLS)] {
  dict set new_cells $name 1
}

# Every net with a pin of a new cell, and every start net whose pins changed
proc touched_nets {} {
  set names [dict create]
  foreach name [read_names $::env(ECO_TOUCHED_NETS)] {
    dict set names $name 1
  }
  foreach name [dict keys $::new_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# INCREMENTAL ROUTE
# The edits were made in an earlier session, so each touched net is cut from
# its pins and joined again after the incremental route starts, which marks it
# for the global router. Its old wires go, and the detailed router routes it
# anew. The layer adjustments are the frozen global route's.
proc route_nets {nets round} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # A dont_touch cell, such as a spare gate, is freed for the moment only.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
  }
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/route_congestion_$round.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/route_drc_$round.rpt -verbose 1
}

# The detailed router can stop on a pin without access point (DRT-1231) on a
# net that was not touched, next to a new cell. The nets of every cell within
# NEIGHBOUR_REACH of a new cell then lose their wires too, and the route runs
# once more.
set NEIGHBOUR_REACH 10.0
proc neighbour_nets {} {
  set reach [expr {int($::NEIGHBOUR_REACH * [$::block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name [dict keys $::new_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set names [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set names [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $names]
}

proc route_touched {nets round} {
  if {![catch {route_nets $nets $round} message]} {
    return $nets
  }
  puts "ECO route: the detailed route stopped ($message); the nets next to the new cells are routed again"
  set nets [lsort -unique [concat $nets [neighbour_nets]]]
  route_nets $nets $round
  return $nets
}

# ROUNDS
# Each round routes the touched nets, extracts, and stops once setup at the
# ECO's endpoints meets ECO_SETUP_MARGIN and hold the frozen flow's margin.
# Otherwise the new cells and touched nets alone are repaired, every other net
# and cell being held, and the cells that the repair adds are placed like the
# new cells. Release 1.1 has no violation of its own, so only the ECO's paths
# can fail.
proc hold_others {} {
  set touched [dict create]
  foreach net [touched_nets] {
    dict set touched $net 1
  }
  set held {}
  foreach net [$::block getNets] {
    if {[dict exists $touched $net] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}

proc place_new_cells {} {
  remove_fillers
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_cells [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  filler_placement $::env(FILL_CELLS)
}

# ECO ENDPOINTS
set eco_endpoint_pins {}
foreach rewire $eco_rewires {
  lassign $rewire kind target pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $target]]
  if {$kind eq "pin" && $inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend eco_endpoint_pins "[$inst getName]/$pin"
  }
}
foreach flop $eco_flops {
  lappend eco_endpoint_pins "[string map {[ \\[ ] \\]} [lindex $flop 0]]/D"
}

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

proc eco_setup_slack {} {
  set slack 1e9
  foreach pin $::eco_endpoint_pins {
    set slack [tcl::mathfunc::min $slack [get_property [get_pins $pin] slack_max]]
  }
  return $slack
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
set rerouted [dict create]
set repairs 0
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  foreach net [route_touched [touched_nets] $round] {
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

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # Hold buffers need free sites, which the fillers of the last round took.
  # Release cells stay locked through the repairs, which legalize as they go.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  set wire_buffers [buffer_weak_drivers $lost]
  puts "Round $round: [llength $wire_buffers] buffers after weak drivers on the paths that lost slack"
  set held [hold_others]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach object $held {
    $object setDoNotTouch 0
  }
  set file [open $::env(ECO_NEW_CELLS) a]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set new_cells [$inst getName] 1
      puts $file [$inst getName]
      incr repairs
    }
  }
  close $file
  place_new_cells
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/route_placement_faults.txt
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

# REPORTS
check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
set stage route
source flow/eco_report.tcl

set violations [regexp -all -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/route_drc_$round.rpt]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set summary [open $::env(REPORTS_DIR)/route_summary.txt a]
puts $summary "router DRC violations $violations"
puts $summary "unrouted nets $unrouted"
puts $summary "nets rerouted [dict size $rerouted]"
puts $summary "repair cells $repairs"
puts $summary "endpoints that lost slack [llength $lost]"
close $summary

# FAILURES
# The stage fails on negative slack at either corner, on router violations and
# on unrouted nets. Its outputs are then renamed with _failed, so that make
# does not take them for a finished stage.
set faults {}
foreach corner {slow fast} {
  foreach {check kind} {-max setup -min hold} {
    set slack [worst_slack -corner $corner $check]
    if {$slack < 0} {
      lappend faults [format "%s %s worst slack %.3f ns" $corner $kind $slack]
    }
  }
}
if {$violations > 0} {
  lappend faults "$violations router DRC violations"
}
if {$unrouted > 0} {
  lappend faults "$unrouted unrouted nets"
}
if {[llength $faults]} {
  foreach name {DB_OUT DEF_OUT NETLIST_OUT} {
    set path $::env($name)
    file rename -force $path "[file rootname $path]_failed[file extension $path]"
  }
  puts "ECO route failed: [join $faults {, }]"
  exit 1
}
