# TRACED FIXES
# Metal-only changes of a layout's own costs (release 1.3's in the rev3 stage,
# revision 4's in the rev4 stage), listed per level in
# FIXES with their reasons:
#  reread PIN SOURCE FUNCTION  PIN leaves its net for the output of the
#                              nearest free spare of FUNCTION, whose input
#                              joins the net at SOURCE (a pin)
#  move PIN SOURCE             PIN leaves its net for the net at SOURCE (a
#                              pin), which must carry the same value
#  reroute NET [LAYER X0 Y0 X1 Y1]...
#                              NET loses its wires and is routed again, with
#                              each box in um kept out of its layer meanwhile
#  guard NET                   while the changed nets are routed, the track on
#                              each side of every wire of NET above Metal1 is
#                              kept out of their reach, so that none of them
#                              runs beside NET
# Every cell is locked while the changed nets are routed.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS_DIR)

source flow/eco_lib.tcl
set ::eco_stage "Traced fixes"

proc find_iterm {text} {
  set slash [string last / $text]
  set inst [$::block findInst [eco_odb_name [string range $text 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    eco_fail "no instance for $text"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $text"
  }
  return $iterm
}

set changed [dict create]

# FIX LIST
set fixes {}
set file [open $::env(FIXES)]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  if {!(([lindex $line 0] eq "reread" && [llength $line] == 4) || ([lindex $line 0] eq "move" && [llength $line] == 3) ||
        ([lindex $line 0] eq "reroute" && [llength $line] >= 2 && ([llength $line] - 2) % 5 == 0) ||
        ([lindex $line 0] eq "guard" && [llength $line] == 2))} {
    eco_fail "cannot read the line '$line'"
  }
  lappend fixes $line
}
close $file

# The box on each side of a wire of the layer's direction starts beyond the
# spacing from the wire and its vias and ends before the spacing to the second
# track, so that it blocks the first track alone. Where another shape of NET
# on that layer, a jog or a via, comes within the spacing of a box, the box
# is cut there. Pieces under 1 um are left out.
proc guard_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    eco_fail "no wires on the guarded net [$net getName]"
  }
  set shapes {}
  set it [odb::dbWireShapeItr]
  $it begin $wire
  set shape [odb::dbShape]
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list $layer [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}] via]
        }
      }
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  set boxes {}
  set index 0
  foreach entry $shapes {
    lassign $entry layer x0 y0 x1 y1 kind
    set own $index
    incr index
    if {$kind ne "wire" || [$layer getRoutingLevel] < 2} continue
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal ? ($x1 - $x0 <= $y1 - $y0) : ($y1 - $y0 <= $x1 - $x0)} continue
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      eco_fail "no tracks on [$layer getName]"
    }
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set near [expr {$half + $spacing + round(0.04 * $::dbu)}]
    if {$horizontal} {
      set pitch [lindex [$grid getGridPatternY 0] 2]
      set centre [expr {($y0 + $y1) / 2}]
      set start $x0
      set end $x1
    } else {
      set pitch [lindex [$grid getGridPatternX 0] 2]
      set centre [expr {($x0 + $x1) / 2}]
      set start $y0
      set end $y1
    }
    set far [expr {min($pitch + $half + round(0.01 * $::dbu), 2 * $pitch - $near)}]
    foreach side [list [list [expr {$centre + $near}] [expr {$centre + $far}]] \
                       [list [expr {$centre - $far}] [expr {$centre - $near}]]] {
      lassign $side low high
      set spans [list [list $start $end]]
      set other 0
      foreach entry2 $shapes {
        lassign $entry2 layer2 u0 v0 u1 v1
        if {$other == $own || $layer2 ne $layer} {
          incr other
          continue
        }
        incr other
        if {!$horizontal} {
          lassign [list $v0 $u0 $v1 $u1] u0 v0 u1 v1
        }
        if {$v1 + $spacing <= $low || $v0 - $spacing >= $high} continue
        set cut_low [expr {$u0 - $spacing}]
        set cut_high [expr {$u1 + $spacing}]
        set kept {}
        foreach span $spans {
          lassign $span a b
          if {$cut_high <= $a || $cut_low >= $b} {
            lappend kept $span
            continue
          }
          if {$cut_low > $a} { lappend kept [list $a $cut_low] }
          if {$cut_high < $b} { lappend kept [list $cut_high $b] }
        }
        set spans $kept
      }
      foreach span $spans {
        lassign $span a b
        if {$b - $a < round(1.0 * $::dbu)} continue
        if {$horizontal} {
          lappend boxes [list $layer $a $low $b $high]
        } else {
          lappend boxes [list $layer $low $a $high $b]
        }
      }
    }
  }
  return $boxes
}

# The guard boxes that a router violation names against an obstruction: an
# existing wire of another net on the guarded track. They are dropped and the
# changed nets routed again, at most twice.
proc guard_hits {path keepouts} {
  set text [exec cat $path]
  set hits {}
  foreach {all sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {[string first "obstruction" $sources] < 0} continue
    set reach [expr {round(0.22 * $::dbu)}]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}] x0 y0 x1 y1
    foreach keepout $keepouts {
      set box [$keepout getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box xMin] > $x1 + $reach || [$box xMax] < $x0 - $reach || [$box yMin] > $y1 + $reach || [$box yMax] < $y0 - $reach} continue
      if {[lsearch -exact $hits $keepout] < 0} {
        lappend hits $keepout
      }
    }
  }
  return $hits
}

set used_spares {}
set keepouts {}
foreach fix $fixes {
  if {[lindex $fix 0] eq "guard"} {
    set net [$block findNet [eco_odb_name [lindex $fix 1]]]
    if {$net eq "NULL"} {
      eco_fail "no net [lindex $fix 1]"
    }
    set boxes [guard_boxes $net]
    foreach box $boxes {
      lappend keepouts [odb::dbObstruction_create $block {*}$box]
    }
    puts "Fix: [lindex $fix 1] guarded by [llength $boxes] boxes"
    continue
  }
  if {[lindex $fix 0] eq "reroute"} {
    set net [$block findNet [eco_odb_name [lindex $fix 1]]]
    if {$net eq "NULL"} {
      eco_fail "no net [lindex $fix 1]"
    }
    dict set changed [$net getName] $net
    foreach {layer_name x0 y0 x1 y1} [lrange $fix 2 end] {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        eco_fail "no layer $layer_name"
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
    eco_rewire $pin $source
    puts "Fix: $pin_name moved from $old to [$source getName]"
    continue
  }
  lassign $fix kind pin_name source_name function
  set pin [find_iterm $pin_name]
  set source [[find_iterm $source_name] getNet]
  lassign [eco_centre [$pin getInst]] load_x load_y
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
    lassign [eco_centre $inst] x y
    set nearest {}
    foreach iterm [$source getITerms] {
      lassign [eco_centre [$iterm getInst]] source_x source_y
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
    eco_fail "no free spare $function for $pin_name"
  }
  set spare [lindex $best 1]
  set output [odb::dbNet_create $block "[$spare getName]_out"]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_rewire $iterm $output
    } elseif {[$iterm isInputSignal]} {
      eco_rewire $iterm $source
    }
  }
  eco_rewire $pin $output
  regexp {^(spare_[0-9]+)_} [$spare getName] -> group
  lappend used_spares [list [$spare getName] $group $function "reread_[string map {/ _} $pin_name]"]
  puts "Fix: $pin_name now reads [$spare getName] ($group) on [$source getName]"
}

# ROUTE
# The pins of each changed net join again in the reverse order, so that the
# router builds the tree from the other end (eco_route_nets -reverse). Guard
# boxes that met wires already there are dropped and the changed nets routed
# again; a violation against a box that is left after the third route is a
# fault like any other.
set locked [eco_lock_all]
eco_route_nets [dict values $changed] -reverse -congestion $::env(REPORTS_DIR)/fixes_congestion.rpt \
  -drc $::env(REPORTS_DIR)/fixes_drc.rpt
foreach attempt {2 3} {
  set hits [guard_hits $::env(REPORTS_DIR)/fixes_drc.rpt $keepouts]
  if {![llength $hits]} break
  foreach keepout $hits {
    set keepouts [lsearch -all -inline -not -exact $keepouts $keepout]
    odb::dbObstruction_destroy $keepout
  }
  puts "Fix: [llength $hits] guard boxes met wires already there; route $attempt"
  eco_route_nets [dict values $changed] -congestion $::env(REPORTS_DIR)/fixes_congestion.rpt \
    -drc $::env(REPORTS_DIR)/fixes_drc.rpt
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
eco_restore_status $locked
global_connect

# CHECKS
set faults [eco_route_faults $changed $::env(REPORTS_DIR)/fixes_drc.rpt $::env(REPORTS_DIR)/fixes_antennas.txt]
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
lappend faults {*}[eco_slack_faults]

set table [open $::env(FIX_SPARES) w]
puts $table "# Written by flow/rev3_fixes.tcl: spare, group, function, fix."
foreach entry $used_spares {
  puts $table [join $entry " "]
}
close $table

eco_write_outputs
if {[llength $faults]} {
  eco_fail_outputs $faults
}
puts "Traced fixes: [llength $fixes] fixes, [llength $used_spares] spares used, [dict size $changed] nets routed again"
