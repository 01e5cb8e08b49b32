# REV2 PLACE STAGE
# Starts from release 1.2's routed database. ECO 1's gates and flops are
# placed again by global placement with every other cell locked, its repair
# buffers and leaf buffers are removed, each new flop is clocked again
# (flow/clock_leaf.tcl), the spare groups are added (flow/spare_cells.tcl),
# and the ECO's nets are repaired for timing before they are cut for length.
# Writes the database, the cells that the route stage may move and the nets
# that it routes again.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
source flow/clock_leaf.tcl
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)
source $::env(ECO_EDITS)
source flow/eco_lib.tcl
set ::eco_stage "Rev2 placement"

# ECO ENDPOINTS
# Where every path that revision 2 added or touched ends (eco_endpoint_pins).
set eco_endpoint_pins [eco_endpoint_pins $eco_rewires $eco_flops]

proc report_eco_slack {stage} {
  set slack 1e9
  foreach pin $::eco_endpoint_pins {
    set slack [tcl::mathfunc::min $slack [get_property [get_pins $pin] slack_max]]
  }
  if {[info exists ::free]} {
    foreach name [dict keys $::free] {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        # The pin itself, and the driver of its net, whose other loads the new
        # cell slows.
        foreach other [list $iterm [[$iterm getNet] getFirstOutput]] {
          if {$other eq "NULL"} continue
          set owner [string map {[ \\[ ] \\]} [[$other getInst] getName]]
          set pin [get_pins -quiet $owner/[[$other getMTerm] getName]]
          if {[llength $pin]} {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && $pin_slack ne ""} {
              set slack [tcl::mathfunc::min $slack $pin_slack]
            }
          }
        }
      }
    }
  }
  puts [format "Slack after %s: %.3f ns on the touched paths, %.3f ns worst, slow corner" \
    $stage $slack [worst_slack -corner slow -max]]
}

proc write_names {path names} {
  set file [open $path w]
  puts $file [join [lsort $names] \n]
  close $file
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc net_names {insts} {
  set names [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  dict keys $names
}

# ECO 1'S CELLS
# The ECO's gates and flops stay, its repair buffers and leaf buffers go, and
# every net that touched them is routed again.
estimate_parasitics -placement
report_eco_slack "ECO 1"
remove_fillers
set eco_cells {}
foreach name [eco_read_names $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend eco_cells $inst
  }
}
set touched [net_names $eco_cells]

set wire_buffers {}
set clock_buffers {}
set flops {}
set logic {}
foreach inst $eco_cells {
  set name [$inst getName]
  if {[string match *_clock_buffer $name]} {
    lappend clock_buffers $inst
  } elseif {[is_flop $inst]} {
    lappend flops $inst
  } elseif {[is_buffer $inst] && ![string match $::env(ECO_PREFIX)* $name]} {
    lappend wire_buffers $inst
  } else {
    lappend logic $inst
  }
}
puts [format "ECO 1's cells: %d gates, %d flops, %d repair buffers, %d leaf buffers" \
  [llength $logic] [llength $flops] [llength $wire_buffers] [llength $clock_buffers]]

# Each flop keeps the root of its clock: the clock port's net or a clock
# gate's output, above the buffers of the tree.
set clock_roots [dict create]
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set clock_roots [$inst getName] [$net getName]
  [$inst findITerm CLK] disconnect
}
foreach inst $clock_buffers {
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set names [lmap inst $wire_buffers {$inst getName}]
if {[llength $names]} {
  remove_buffers {*}$names
}
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
puts "ECO 1's repair buffers removed: [expr {[llength $names] - $left}] of [llength $names]"

# PLACEMENT
# The gates and flops are placed by the global placer among the locked cells
# of release 1.1, so that a copied cone gathers at its register between its
# fan-in and its loads, and then legalized.
set free [dict create]
foreach inst [concat $logic $flops] {
  dict set free [$inst getName] 1
  $inst setPlacementStatus PLACED
}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    dict set free $name 1
  }
}
# Only the free cells may move. Every other cell is locked from the
# placement to the end, since the repairs legalize their buffers too, and is
# given back its status before the database is written.
set locked [eco_lock_placed $free]
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
detailed_placement

# CLOCK LEAVES
set rev2_clock_buffers 0
foreach inst $flops {
  set owner "rev2_[string map {\\ {} [ _ ] _ $ _ . _} [$inst getName]]"
  set net [clock_join $inst $owner [dict get $clock_roots [$inst getName]]]
  if {[$block findInst "${owner}_clock_buffer"] ne "NULL"} {
    dict set free "${owner}_clock_buffer" 1
    incr rev2_clock_buffers
  }
  lappend touched [$net getName]
}
detailed_placement
puts "ECO flops clocked: [llength $flops], $rev2_clock_buffers new leaf buffers, [llength $clock_leaf::crowded] on leaves left with fewer than $clock_leaf::kept_free free sinks"
foreach join $clock_leaf::crowded {
  puts "  crowded leaf: $join"
}
foreach join $clock_leaf::far {
  puts "  parent beyond reach: $join um"
}
foreach move $clock_leaf::moved {
  puts "  flop moved toward its leaf: $move um"
}

# SPARE CELLS
set before_spares [eco_cell_names]
set crowded_before [llength $clock_leaf::crowded]
set far_before [llength $clock_leaf::far]
source flow/spare_cells.tcl
set spares {}
foreach inst [$block getInsts] {
  if {![dict exists $before_spares [$inst getName]]} {
    dict set free [$inst getName] 1
    lappend spares [$inst getName]
  }
}
puts "Spare cells and their leaf buffers: [llength $spares], [expr {[llength $clock_leaf::crowded] - $crowded_before}] spare flops on leaves left with fewer than $clock_leaf::kept_free free sinks, [expr {[llength $clock_leaf::far] - $far_before}] on parents beyond reach"
if {[llength $clock_leaf::leaf_distances]} {
  set distances [lsort -real $clock_leaf::leaf_distances]
  puts [format "Spare flops' leaves: median %.0f um, largest %.0f um from the leaf buffer" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
}

# REPAIR
# Timing first and length last, with every net and cell of release 1.1 held,
# so that a long ECO net gets a repeater only where timing leaves it long.
# The repeaters can cost a critical net time, so timing is repaired again.
proc hold_others {free} {
  set nets [dict create]
  foreach name [dict keys $free] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  eco_hold_others $nets $free
}

proc new_cells {before} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

estimate_parasitics -placement
report_eco_slack placed
set before [eco_cell_names]
set held [hold_others $free]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
set timing_cells [llength [new_cells $before]]
report_eco_slack repaired
repair_design -max_wire_length $::env(REV2_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
eco_release $held
set repair [new_cells $before]
foreach name $repair {
  dict set free $name 1
}
detailed_placement
puts "Repair cells: [llength $repair], $timing_cells of them before the cut for length"
estimate_parasitics -placement
report_eco_slack cut

# FILL AND OUTPUTS
eco_restore_status $locked
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/place_faults.txt
global_connect

set free_names {}
foreach name [dict keys $free] {
  if {[$block findInst $name] ne "NULL"} {
    lappend free_names $name
  }
}
write_names $::env(FREE_CELLS) $free_names
write_names $::env(TOUCHED_NETS) $touched
write_db $::env(DB_OUT)
