# REROUTE OF NAMED NETS
# A scripted ECO on the routed rev2 database: each net named in REROUTE_NETS
# loses its wires and is routed again, incrementally, with every other wire
# kept. The list and the reason for each net are committed with the level's
# settings. A line may also name a layer and a point in um, which is kept out
# of that layer, as a square of 0.4 um, while the net is routed again, so
# that the router leaves a junction that it built there; the keep-out is
# removed after the route. The stage fails on router violations, on an unrouted net and on a
# net whose route came out as it was.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)
source flow/eco_lib.tcl
set ::eco_stage "Reroute"

set names {}
set keepouts {}
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(REROUTE_NETS)]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  lappend names [lindex $line 0]
  if {[llength $line] == 4} {
    lassign $line name layer_name x y
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      eco_fail "no layer $layer_name"
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half [expr {round(0.2 * $dbu)}]
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  } elseif {[llength $line] != 1} {
    eco_fail "cannot read the line '$line'"
  }
}
close $file

# A net's wire as text, to tell whether its route changed.
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set text {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    lappend text $op [catch {$decoder getPoint} point] $point
  }
  return $text
}

# Its pins are joined again in the reverse order, so that the router builds
# its tree from the other end (eco_route_nets -reverse).
set nets {}
set before [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "net $name is not in the layout"
  }
  dict set before $name [wire_text $net]
  lappend nets $net
}
eco_route_nets $nets -reverse -congestion $::env(REPORTS_DIR)/reroute_congestion.rpt \
  -drc $::env(REPORTS_DIR)/reroute_drc.rpt
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
global_connect

set faults {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend faults "$name is unrouted"
  } elseif {[wire_text $net] eq [dict get $before $name]} {
    lappend faults "$name was routed as before"
  } else {
    puts "Rerouted $name"
  }
}
set violations [eco_drc_violations $::env(REPORTS_DIR)/reroute_drc.rpt]
if {$violations > 0} {
  lappend faults "$violations router DRC violations"
}
eco_write_outputs
if {[llength $faults]} {
  eco_fail_outputs $faults
}
puts "Reroute: [llength $names] nets, router DRC violations $violations"
