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
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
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

proc eco_setup_slack {} {
  set slack 1e9
  foreach pin $::eco_endpoint_pins {
    set slack [tcl::mathfunc::min $slack [get_property [get_pins $pin] slack_max]]
  }
  return $slack
}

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
  puts [format "ECO round %d: setup worst slack %.3f ns (%.3f ns at the ECO's endpoints), hold worst slack %.3f ns" \
    $round $setup_slack $eco_slack $hold_slack]
  if {($setup_slack >= 0 && $eco_slack >= $::env(ECO_SETUP_MARGIN) && $hold_slack >= $::env(HOLD_SLACK_MARGIN)) \
    || $round == $rounds} break

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  # Hold buffers need free sites, which the fillers of the last round took.
  remove_fillers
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
