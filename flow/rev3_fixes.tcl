# TRACED FIXES
# Metal-only changes of release 1.3's own costs, listed per level in
# FIXES with their reasons:
#  reread PIN SOURCE FUNCTION  PIN leaves its net for the output of the
#                              nearest free spare of FUNCTION, whose input
#                              joins the net at SOURCE (a pin)
#  move PIN SOURCE             PIN leaves its net for the net at SOURCE (a
#                              pin), which must carry the same value
#  reroute NET [LAYER X0 Y0 X1 Y1]...
#                              NET loses its wires and is routed again, with
#                              each box in um kept out of its layer meanwhile
# Every cell is locked while the changed nets are routed.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS_DIR)

proc fail {message} {
  puts "Traced fixes failed: $message"
  exit 1
}

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {text} {
  set slash [string last / $text]
  set inst [$::block findInst [odb_name [string range $text 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    fail "no instance for $text"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $text"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set changed [dict create]
proc rewire {iterm net} {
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

# FIX LIST
set fixes {}
set file [open $::env(FIXES)]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  if {!(([lindex $line 0] eq "reread" && [llength $line] == 4) || ([lindex $line 0] eq "move" && [llength $line] == 3) ||
        ([lindex $line 0] eq "reroute" && [llength $line] >= 2 && ([llength $line] - 2) % 5 == 0))} {
    fail "cannot read the line '$line'"
  }
  lappend fixes $line
}
close $file

set used_spares {}
set keepouts {}
foreach fix $fixes {
  if {[lindex $fix 0] eq "reroute"} {
    set net [$block findNet [odb_name [lindex $fix 1]]]
    if {$net eq "NULL"} {
      fail "no net [lindex $fix 1]"
    }
    dict set changed [$net getName] $net
    foreach {layer_name x0 y0 x1 y1} [lrange $fix 2 end] {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        fail "no layer $layer_name"
      }
      lappend keepouts [odb::dbObstruction_create $block $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {
        expr {round($value * $dbu)}
      }]]
    }
    puts "Fix: [lindex $fix 1] routed again, [expr {([llength $fix] - 2) / 5}] boxes kept out"
    continue
  }
  if {[lindex $fix 0] eq "move"} {
    lassign $fix kind pin_name source_name
    set pin [find_iterm $pin_name]
    set source [[find_iterm $source_name] getNet]
    set old [[$pin getNet] getName]
    rewire $pin $source
    puts "Fix: $pin_name moved from $old to [$source getName]"
    continue
  }
  lassign $fix kind pin_name source_name function
  set pin [find_iterm $pin_name]
  set source [[find_iterm $source_name] getNet]
  lassign [centre [$pin getInst]] load_x load_y
  set best {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${function}_\[0-9\]+\$" [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    lassign [centre $inst] x y
    set nearest {}
    foreach iterm [$source getITerms] {
      lassign [centre [$iterm getInst]] source_x source_y
      set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    set cost [expr {abs($x - $load_x) + abs($y - $load_y) + $nearest}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  if {$best eq {}} {
    fail "no free spare $function for $pin_name"
  }
  set spare [lindex $best 1]
  set output [odb::dbNet_create $block "[$spare getName]_out"]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm $output
    } elseif {[$iterm isInputSignal]} {
      rewire $iterm $source
    }
  }
  rewire $pin $output
  regexp {^(spare_[0-9]+)_} [$spare getName] -> group
  lappend used_spares [list [$spare getName] $group $function "reread_[string map {/ _} $pin_name]"]
  puts "Fix: $pin_name now reads [$spare getName] ($group) on [$source getName]"
}

# ROUTE
set locked {}
foreach inst [$block getInsts] {
  lappend locked $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # The pins join again in the reverse order, so that the router builds the
  # tree from the other end.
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
  -congestion_report_file $::env(REPORTS_DIR)/fixes_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/fixes_drc.rpt -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
global_connect

# CHECKS
set faults {}
set violations 0
if {[file exists $::env(REPORTS_DIR)/fixes_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/fixes_drc.rpt]]
}
if {$violations > 0} {
  lappend faults "$violations router DRC violations"
}
foreach net [dict values $changed] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend faults "[$net getName] is unrouted"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/fixes_antennas.txt
foreach line [split [exec cat $::env(REPORTS_DIR)/fixes_antennas.txt] "\n"] {
  if {[regexp {^\s*Net:?\s+(\S+)} $line -> net_name] && [dict exists $changed $net_name]} {
    lappend faults "antenna ratio broken on $net_name"
  }
}
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  foreach {check kind} {-max setup -min hold} {
    set slack [worst_slack -corner $corner $check]
    puts [format "Worst %s slack at the %s corner %.3f ns" $kind $corner $slack]
    if {$slack < 0} {
      lappend faults [format "%s %s worst slack %.3f ns" $corner $kind $slack]
    }
  }
}

set table [open $::env(FIX_SPARES) w]
puts $table "# Written by flow/rev3_fixes.tcl: spare, group, function, fix."
foreach entry $used_spares {
  puts $table [join $entry " "]
}
close $table

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
if {[llength $faults]} {
  foreach name {DB_OUT DEF_OUT NETLIST_OUT} {
    set path $::env($name)
    file rename -force $path "[file rootname $path]_failed[file extension $path]"
  }
  fail [join $faults {, }]
}
puts "Traced fixes: [llength $fixes] fixes, [llength $used_spares] spares used, [dict size $changed] nets routed again"
