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
      puts "Reroute failed: no layer $layer_name"
      exit 1
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set half [expr {round(0.2 * $dbu)}]
    lappend keepouts [odb::dbObstruction_create $block $layer \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  } elseif {[llength $line] != 1} {
    puts "Reroute failed: cannot read the line '$line'"
    exit 1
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

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
set before [dict create]
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "Reroute failed: net $name is not in the layout"
    exit 1
  }
  dict set before $name [wire_text $net]
  odb::dbWire_destroy [$net getWire]
  # Its pins are joined again in the reverse order, so that the router
  # builds its tree from the other end. A dont_touch cell, such as a spare
  # gate, is freed for the moment only.
  set iterms [$net getITerms]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
  }
  foreach iterm [lreverse $iterms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/reroute_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/reroute_drc.rpt -verbose 1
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
set violations 0
if {[file exists $::env(REPORTS_DIR)/reroute_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/reroute_drc.rpt]]
}
if {$violations > 0} {
  lappend faults "$violations router DRC violations"
}
write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
if {[llength $faults]} {
  foreach name {DB_OUT DEF_OUT NETLIST_OUT} {
    set path $::env($name)
    file rename -force $path "[file rootname $path]_failed[file extension $path]"
  }
  puts "Reroute failed: [join $faults {, }]"
  exit 1
}
puts "Reroute: [llength $names] nets, router DRC violations $violations"
