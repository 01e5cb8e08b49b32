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
        ([lindex $line 0] eq "reroute" && [llength $line] >= 2 && ([llength $line] - 2) % 5 == 0))} {
    eco_fail "cannot read the line '$line'"
  }
  lappend fixes $line
}
close $file

set used_spares {}
set keepouts {}
foreach fix $fixes {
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
# router builds the tree from the other end (eco_route_nets -reverse).
set locked [eco_lock_all]
eco_route_nets [dict values $changed] -reverse -congestion $::env(REPORTS_DIR)/fixes_congestion.rpt \
  -drc $::env(REPORTS_DIR)/fixes_drc.rpt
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
