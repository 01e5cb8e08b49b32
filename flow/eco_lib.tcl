# ECO PROCEDURES
# What the incremental and metal-only stages share: the ECO stage
# (flow/eco_place.tcl, flow/eco_route.tcl), the rev2 stage
# (flow/rev2_place.tcl, flow/rev2_route.tcl, flow/rev2_reroute.tcl,
# flow/rev2_trial.tcl) and the rev3 stage (flow/rev3_edit.tcl,
# flow/rev3_fixes.tcl). Sourced once the database is read. The procedures
# work on ::block; a stage sets ::eco_stage, the name that its failures
# carry. The routed outputs of releases 1.2 to 1.4 are held to their hashes
# (make check-release-1-2, check-release-1-3, check-release-1-4), so a change
# here that moves a cell or a wire of a release shows there.

set ::eco_stage "ECO"

proc eco_fail {message} {
  puts "$::eco_stage failed: $message"
  exit 1
}

# The stage's outputs, written whether it passed or not, so that a failed
# layout can be read; on a failure they are renamed with _failed, so that make
# does not take them for a finished stage.
proc eco_write_outputs {} {
  write_db $::env(DB_OUT)
  write_def $::env(DEF_OUT)
  write_verilog $::env(NETLIST_OUT)
}

proc eco_fail_outputs {faults} {
  foreach name {DB_OUT DEF_OUT NETLIST_OUT} {
    set path $::env($name)
    file rename -force $path "[file rootname $path]_failed[file extension $path]"
  }
  eco_fail [join $faults {, }]
}

# PARASITICS
# eco_extract extracts the routed layout for the timer. Where
# ECO_CAPACITANCE_SCALES lists corners and factors ("slow 1.12 fast 0.88"),
# each corner is timed as sign-off times it: the via cuts keep the
# resistance that the technology LEF gives them, where setRC.tcl sets a
# tenth of it for estimates, and the capacitance of the kit's nominal rules
# is scaled by the corner's factor (flow/handoff.mk scales the hand-off
# parasitics alike). Without it, the extraction is handed to the timer as
# the frozen flow hands it.
proc eco_lef_cut_resistances {} {
  set resistances [dict create]
  set file [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} continue
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}] }
      RESISTANCE { if {$cut} { dict set resistances $layer [lindex $words 1] } }
      END { if {[lindex $words 1] eq $layer} { set layer ""; set cut 0 } }
    }
  }
  close $file
  if {[dict size $resistances] == 0} {
    eco_fail "no cut resistance in $::env(TECH_LEF)"
  }
  return $resistances
}

proc eco_extract {} {
  if {![info exists ::env(ECO_CAPACITANCE_SCALES)] || $::env(ECO_CAPACITANCE_SCALES) eq ""} {
    extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
    return
  }
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name ohms} [eco_lef_cut_resistances] {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  set nominal $::env(REPORTS_DIR)/nominal.spef
  write_spef $nominal
  foreach {corner scale} $::env(ECO_CAPACITANCE_SCALES) {
    set scaled $::env(REPORTS_DIR)/$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $nominal > $scaled
    if {[catch {exec grep -c -m1 "^\\*C_UNIT $scale PF\$" $scaled}]} {
      eco_fail "$scaled: no capacitance unit of $scale PF"
    }
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
}

# NAMES AND PLACES
proc eco_read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# A Verilog name with escaped brackets, as the database holds it.
proc eco_odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Joins ITERM to NET. A dont_touch cell, such as a spare gate, is freed for
# the moment only. The old and the new net are noted in ::changed, which the
# metal-only stages route again.
proc eco_rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] $net
  $inst setDoNotTouch $kept
}

# ECO ENDPOINTS
# The rewired pins of release cells and the D pins of the new flops, where
# every path that an ECO added or touched ends.
proc eco_endpoint_pins {rewires flops} {
  set pins {}
  foreach rewire $rewires {
    lassign $rewire kind target pin
    set inst [$::block findInst [eco_odb_name $target]]
    if {$kind eq "pin" && $inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/$pin"
    }
  }
  foreach flop $flops {
    lappend pins "[eco_odb_name [lindex $flop 0]]/D"
  }
  return $pins
}

# PLACEMENT STATUS
# eco_lock_placed locks every placed or firm cell whose name is not a key of
# KEEP, eco_lock_all every cell; both return the cells with their statuses,
# which eco_restore_status gives back.
proc eco_lock_placed {keep} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $keep [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

proc eco_lock_all {} {
  set locked {}
  foreach inst [$::block getInsts] {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $locked
}

proc eco_restore_status {locked} {
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
}

# HELD NETS AND CELLS
# For a repair, every net that is not a key of NETS (net objects) and every
# cell whose name is not a key of CELLS becomes dont_touch; the list returned
# is what eco_release frees again.
proc eco_hold_others {nets cells} {
  set held {}
  foreach net [$::block getNets] {
    if {[dict exists $nets $net] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# INCREMENTAL ROUTE
# The edits were made before the incremental route starts, so each net is
# cut from its pins and joined again after it starts, which marks it for the
# global router. Its old wires go, and the detailed router routes it anew.
# The layer adjustments are the frozen global route's. With -reverse every
# pin is cut first and the pins join again in the reverse order, so that the
# router builds the net's tree from the other end. A dont_touch cell is freed
# for the moment only. Options: -reverse, -congestion FILE (the global
# router's report), -drc FILE (the detailed router's, which is required).
proc eco_route_nets {nets args} {
  set reverse 0
  set congestion {}
  set drc {}
  set index 0
  while {$index < [llength $args]} {
    set option [lindex $args $index]
    switch -- $option {
      -reverse { set reverse 1 }
      -congestion { incr index; set congestion [lindex $args $index] }
      -drc { incr index; set drc [lindex $args $index] }
      default { error "eco_route_nets: unknown option $option" }
    }
    incr index
  }
  if {$drc eq {}} {
    error "eco_route_nets: no -drc report named"
  }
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
    if {$reverse} {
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
    } else {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
      }
    }
  }
  if {$congestion eq {}} {
    global_route -end_incremental -allow_congestion -verbose
  } else {
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion
  }
  detailed_route -output_drc $drc -verbose 1
}

# CHECKS
# A report that the tools did not write is a fault, never a zero.
proc eco_drc_violations {path} {
  if {![file exists $path]} {
    eco_fail "no router DRC report $path"
  }
  regexp -all -line {^\s*violation type} [exec cat $path]
}

# The nets of CHANGED (a dict keyed by name) that check_antennas lists in
# PATH.
proc eco_antenna_nets {path changed} {
  if {![file exists $path]} {
    eco_fail "no antenna report $path"
  }
  set names {}
  foreach line [split [exec cat $path] "\n"] {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> net_name] && [dict exists $changed $net_name]} {
      lappend names $net_name
    }
  }
  lsort -unique $names
}

# The nets of NETS with more than one cell pin and no wire.
proc eco_unrouted {nets} {
  set names {}
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The faults of a metal-only route of the nets of CHANGED (a dict keyed by
# name): router violations in DRC, an unrouted net, and antenna ratios that
# check_antennas, run here into ANTENNAS, finds broken on a changed net.
proc eco_route_faults {changed drc antennas} {
  set faults {}
  set violations [eco_drc_violations $drc]
  if {$violations > 0} {
    lappend faults "$violations router DRC violations"
  }
  foreach name [eco_unrouted [dict values $changed]] {
    lappend faults "$name is unrouted"
  }
  check_antennas -report_file $antennas
  set broken [eco_antenna_nets $antennas $changed]
  if {[llength $broken]} {
    lappend faults "antenna ratio broken on [join $broken {, }]"
  }
  return $faults
}

# Every signal net of the block with more than one pin and no wire.
proc eco_unrouted_in_block {} {
  set unrouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  return $unrouted
}

# Worst setup and hold slack at each corner, printed; a negative one is a
# fault in the list returned.
proc eco_slack_faults {} {
  set faults {}
  foreach corner {slow fast} {
    foreach {check kind} {-max setup -min hold} {
      set slack [worst_slack -corner $corner $check]
      puts [format "Worst %s slack at the %s corner %.3f ns" $kind $corner $slack]
      if {$slack < 0} {
        lappend faults [format "%s %s worst slack %.3f ns" $corner $kind $slack]
      }
    }
  }
  return $faults
}

# NEW CELLS
# Only the cells named in ::new_cells move: every other placed cell is
# locked around the detailed placement and then given back its status.
proc eco_place_new_cells {} {
  set locked [eco_lock_placed $::new_cells]
  detailed_placement
  eco_restore_status $locked
}

# ROUNDS OF THE ECO AND REV2 ROUTE STAGES
# Every net with a pin of a new cell (::new_cells), and every start net whose
# pins changed (ECO_TOUCHED_NETS).
proc eco_touched_nets {} {
  set names [dict create]
  foreach name [eco_read_names $::env(ECO_TOUCHED_NETS)] {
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

# The detailed router can stop on a pin without access point (DRT-1231) on a
# net that was not touched, next to a new cell. The nets of every cell within
# NEIGHBOUR_REACH um of a new cell then lose their wires too, and the route
# runs once more.
set ::NEIGHBOUR_REACH 10.0
proc eco_neighbour_nets {} {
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

proc eco_round_route {nets round} {
  eco_route_nets $nets -congestion $::env(REPORTS_DIR)/route_congestion_$round.rpt \
    -drc $::env(REPORTS_DIR)/route_drc_$round.rpt
}

proc eco_route_touched {nets round} {
  if {![catch {eco_round_route $nets $round} message]} {
    return $nets
  }
  puts "ECO route: the detailed route stopped ($message); the nets next to the new cells are routed again"
  set nets [lsort -unique [concat $nets [eco_neighbour_nets]]]
  eco_round_route $nets $round
  return $nets
}

# Every net but the touched ones and every cell but the new ones are held for
# a repair round.
proc eco_hold_all_but_touched {} {
  set touched [dict create]
  foreach net [eco_touched_nets] {
    dict set touched $net 1
  }
  eco_hold_others $touched $::new_cells
}

# The new cells are placed like the ECO's, the fillers taken out first and
# put back after.
proc eco_place_new_cells_filled {} {
  remove_fillers
  eco_place_new_cells
  filler_placement $::env(FILL_CELLS)
}

proc eco_setup_slack {} {
  set slack 1e9
  foreach pin $::eco_endpoint_pins {
    set slack [tcl::mathfunc::min $slack [get_property [get_pins $pin] slack_max]]
  }
  return $slack
}

# The cells that a repair added since BEFORE (a dict keyed by name) join
# ::new_cells and the file ECO_NEW_CELLS; their number is returned.
proc eco_take_new_cells {before} {
  set added 0
  set file [open $::env(ECO_NEW_CELLS) a]
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set ::new_cells [$inst getName] 1
      puts $file [$inst getName]
      incr added
    }
  }
  close $file
  return $added
}

proc eco_cell_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# END OF THE ECO AND REV2 ROUTE STAGES
# Writes the outputs, the reports (flow/eco_report.tcl, at the global level
# where it reads eco_endpoint_pins) and the route summary, with EXTRA lines
# of the stage's own, and fails on negative slack at either corner, on router
# violations in the last round's report and on unrouted nets.
proc eco_route_finish {round rerouted repairs extra} {
  check_placement -verbose -report_file_name $::env(REPORTS_DIR)/route_placement_faults.txt
  global_connect

  eco_write_outputs

  check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.txt
  eco_extract
  uplevel #0 {
    set stage route
    source flow/eco_report.tcl
  }

  set violations [eco_drc_violations $::env(REPORTS_DIR)/route_drc_$round.rpt]
  set unrouted [eco_unrouted_in_block]
  set summary [open $::env(REPORTS_DIR)/route_summary.txt a]
  puts $summary "router DRC violations $violations"
  puts $summary "unrouted nets $unrouted"
  puts $summary "nets rerouted [dict size $rerouted]"
  puts $summary "repair cells $repairs"
  foreach line $extra {
    puts $summary $line
  }
  close $summary

  set faults [eco_slack_faults]
  if {$violations > 0} {
    lappend faults "$violations router DRC violations"
  }
  if {$unrouted > 0} {
    lappend faults "$unrouted unrouted nets"
  }
  if {[llength $faults]} {
    eco_fail_outputs $faults
  }
}
