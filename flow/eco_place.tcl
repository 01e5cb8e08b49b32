source flow/load.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)
source flow/eco_lib.tcl
set ::eco_stage "ECO placement"

set new_cells [dict create]
foreach name [eco_read_names $::env(ECO_NEW_CELLS)] {
  dict set new_cells $name 1
}

# NEW CELLS
# Only the new cells move (eco_place_new_cells).
remove_fillers
eco_place_new_cells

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
# With ECO_LOCK_START the start cells are locked as well as held, because
# the repair shifts a held cell aside to make room for a buffer (ECO 3 at
# twelve antennas). ECO 1 keeps its released layouts, made without the lock.
set held [eco_hold_others $touched $new_cells]
set locked [expr {[info exists ::env(ECO_LOCK_START)] ? [eco_lock_placed $new_cells] : {}}]
set before [eco_cell_names]
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
eco_restore_status $locked
eco_release $held
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] 1
    incr buffers
  }
}
eco_place_new_cells
puts "ECO placement: [dict size $new_cells] new cells, $buffers of them buffers on the new nets"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/place_faults.txt

set file [open $::env(ECO_PLACED_CELLS) w]
puts $file [join [lsort [dict keys $new_cells]] \n]
close $file
write_db $::env(DB_OUT)
