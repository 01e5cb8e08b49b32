read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}

proc fault {kind text} {
  global faults
  dict incr faults $kind
  puts "FAIL  $text"
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fault macro_outside "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro_outside "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) reaches outside the core"
  }
  set off_grid 0
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid} {
      set off_grid 1
    }
  }
  if {$off_grid} {
    fault macro_off_grid "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) is off the\
      [microns $grid] um manufacturing grid"
  }
}
for {set index 0} {$index < [llength $macros]} {incr index} {
  set first [lindex $macros $index]
  set a [$first getBBox]
  foreach second [lrange $macros $index+1 end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault macro_overlap "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# PLACEMENT
# check_placement ends with an error when it finds a fault, so the error is
# caught and the faults are counted from the markers that it leaves.
file mkdir $::env(REPORTS_DIR)
set failed [catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/layout_placement.json} message]
set placement 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DPL"} {
    set placement [$category getMarkerCount]
  }
}
if {$failed && $placement == 0} {
  set placement 1
}
if {$placement > 0} {
  dict set faults placement $placement
  puts "FAIL  check_placement: $placement faults ($message)"
}

# SUPPLY PINS
set supply_nets {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault supply_pin "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getName] ne [dict get $supply_nets $type]} {
      fault supply_pin "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# SUMMARY
set summary [open $::env(REPORTS_DIR)/layout_checks.txt w]
foreach {kind text} {
  macro_outside  "macros outside the core"
  macro_off_grid "macros off the manufacturing grid"
  macro_overlap  "macro overlaps"
  placement      "placement faults"
  supply_pin     "supply pins off VDD and VSS"
} {
  set count [expr {[dict exists $faults $kind] ? [dict get $faults $kind] : 0}]
  puts $summary [format "%-6s %6d %s" [expr {$count ? "FAIL" : "PASS"}] $count $text]
}
puts $summary "[llength $macros] macros, [llength [$block getInsts]] instances"
close $summary

if {[dict size $faults]} {
  exit 1
}
