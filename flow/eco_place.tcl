source flow/load.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)

set file [open $::env(ECO_NEW_CELLS)]
set new_cells [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set new_cells $name 1
}
close $file

# Only the new cells may move: every start cell is locked around the
# detailed placement and then given back its status.
proc place_new_cells {} {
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
}

# NEW CELLS
remove_fillers
place_new_cells

# BUFFERS ON THE NEW NETS
# The copied cones come without the repair buffers that their start cells
# had, and the router does not cut a routed net for length, so the new nets
# are buffered here with every start net and cell held.
estimate_parasitics -placement
set touched [dict create]
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched $net] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held $net
}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
foreach object $held {
  $object setDoNotTouch 0
}
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] 1
    incr buffers
  }
}
place_new_cells
puts "ECO placement: [dict size $new_cells] new cells, $buffers of them buffers on the new nets"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/place_faults.txt

set file [open $::env(ECO_PLACED_CELLS) w]
puts $file [join [lsort [dict keys $new_cells]] \n]
close $file
write_db $::env(DB_OUT)
