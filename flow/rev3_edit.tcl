# METAL-ONLY EDIT
# Each gate of the edit list is mapped onto a free spare cell of the same
# function, the nearest first, its inputs leave their tie nets and its output
# takes the new net. The changed nets alone are routed again with every cell
# locked, so that only metal and via layers change.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
file mkdir $::env(REPORTS_DIR)

source flow/eco_lib.tcl
set ::eco_stage "Metal-only edit"

proc find_inst {name} {
  set inst [$::block findInst [eco_odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the routed database"
  }
  return $inst
}

proc cell_function {master} {
  regsub {_[0-9]+$} $master {} function
  return $function
}

if {[llength $eco_flops] || [llength $eco_removed_flops]} {
  eco_fail "the edit adds or removes registers, which a spare-gate edit does not cover"
}

# FREE SPARES
# A spare is free while its output drives nothing.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_[a-z0-9]+_[0-9]+$} $name -> group]} continue
  set master [[$inst getMaster] getName]
  if {[string match *tie* $master]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [cell_function $master] $inst
  }
}
puts "Free spares: [join [lmap function [lsort [dict keys $free]] {
  format {%d %s} [llength [dict get $free $function]] [string map {sg13g2_ {}} $function]
}] {, }]"

# REFERENCES
set new_nets [dict create]
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block [eco_odb_name $name]]
      }
      return [dict get $::new_nets $name]
    }
    pin - endpoint {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "$name/$pin has no net"
      }
      return [$iterm getNet]
    }
  }
  eco_fail "reference $reference is of no kind that spare gates take"
}

# What a spare must reach: each input net at its nearest pin, where the new
# wire can join it, and each load that the output takes.
proc net_points {net} {
  lmap iterm [$net getITerms] {eco_centre [$iterm getInst]}
}

# An input of the edit may offer several nets of the same function.
proc reference_options {reference} {
  if {[lindex $reference 0] eq "any"} {
    return [lmap choice [lrange $reference 1 end] {reference_net $choice}]
  }
  list [reference_net $reference]
}

# The endpoint's own net is on the gate's critical path, from its driver
# through the spare to the load; the other inputs are taps of release nets.
proc gate_targets {gate} {
  lassign $gate name master inputs outputs
  set critical {}
  set sources {}
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] eq "endpoint"} {
      set driver [driver_of [reference_net $reference]]
      if {$driver ne "NULL"} {
        lappend critical [eco_centre [$driver getInst]]
      }
    } elseif {[lindex $reference 0] in {pin any}} {
      lappend sources [lmap net [reference_options $reference] {net_points $net}]
    }
  }
  set loads {}
  foreach {pin net_name} $outputs {
    foreach rewire $::eco_rewires {
      lassign $rewire kind target target_pin reference
      if {$reference eq [list net $net_name]} {
        lappend loads [eco_centre [find_inst $target]]
      }
    }
  }
  list $critical $sources $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {x y point} {
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc nearest {x y points} {
  set least {}
  foreach point $points {
    set value [distance $x $y $point]
    if {$least eq {} || $value < $least} {
      set least $value
    }
  }
  return $least
}

# MAPPING
set tap_pins [dict create]
set changed [dict create]
set used_spares {}

foreach gate $eco_gates {
  lassign $gate name master inputs outputs
  set function [cell_function $master]
  if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
    eco_fail "no free spare for $name ($master)"
  }
  lassign [gate_targets $gate] critical sources loads
  if {[llength $loads] == 0} {
    eco_fail "$name drives no load in the layout"
  }

  # The spare that adds the least wire to the critical path comes first,
  # then the one nearest the taps.
  set best {}
  foreach spare [dict get $free $function] {
    lassign [eco_centre $spare] x y
    set far 0
    foreach point $loads {
      set far [expr {max($far, [distance $x $y $point])}]
    }
    if {$far > $reach} continue
    set detour $far
    foreach point $critical {
      set detour [expr {$detour + [distance $x $y $point]}]
    }
    set taps 0
    foreach options $sources {
      set taps [expr {$taps + [tcl::mathfunc::min {*}[lmap points $options {nearest $x $y $points}]]}]
    }
    set cost [list [expr {round($detour / $dbu)}] $taps]
    if {$best eq {} || [lindex $cost 0] < [lindex $best 0 0] ||
        ([lindex $cost 0] == [lindex $best 0 0] && $taps < [lindex $best 0 1])} {
      set best [list $cost $far $spare]
    }
  }
  if {$best eq {}} {
    eco_fail "no free $function within $::env(SPARE_REACH) um of the loads of $name"
  }
  lassign $best cost far spare
  lassign $cost detour taps
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $spare]
  regexp {^(spare_[0-9]+)_} [$spare getName] -> group

  set spare_master [$spare getMaster]
  lassign [eco_centre $spare] x y
  foreach {pin reference} $inputs {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_fail "[$spare getName] has no pin $pin"
    }
    set chosen {}
    foreach net [reference_options $reference] {
      set distance [nearest $x $y [net_points $net]]
      if {$chosen eq {} || $distance < [lindex $chosen 0]} {
        set chosen [list $distance $net]
      }
    }
    lassign $chosen distance net
    if {[lindex $reference 0] in {pin any}} {
      dict lappend tap_pins [$net getName] [list $iterm $distance]
    }
    eco_rewire $iterm $net
  }
  foreach {pin net_name} $outputs {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_fail "[$spare getName] has no pin $pin"
    }
    eco_rewire $iterm [reference_net [list net $net_name]]
  }
  lappend used_spares [list [$spare getName] $group [string map {sg13g2_ {}} $function] $name \
    [format %.1f [expr {$far / double($dbu)}]] $detour]
  puts [format "Spare %s (%s) takes %s, %.1f um from its load, %d um on its critical path, taps %.1f um away" \
    [$spare getName] $group $name [expr {$far / double($dbu)}] $detour [expr {$taps / double($dbu)}]]
}

# BUFFERED TAPS
# A release net that the taps would lengthen by more than TAP_WIRE um in all
# takes one spare buffer beside its driver instead, which drives the taps, so
# that the release paths through that driver see one more pin and a short
# wire.
set tap_wire [expr {$::env(TAP_WIRE) * $dbu}]
foreach net_name [dict keys $tap_pins] {
  set total [tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[lmap entry [dict get $tap_pins $net_name] {lindex $entry 1}]]]
  if {$total <= $tap_wire} continue
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    eco_fail "tap net $net_name has no driver"
  }
  lassign [eco_centre [$driver getInst]] x y
  set best {}
  foreach spare [dict get $free sg13g2_buf] {
    set distance [distance $x $y [eco_centre $spare]]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  if {$best eq {}} {
    eco_fail "no free spare buffer for the taps of $net_name"
  }
  lassign $best distance spare
  dict set free sg13g2_buf [lsearch -all -inline -not -exact [dict get $free sg13g2_buf] $spare]
  regexp {^(spare_[0-9]+)_} [$spare getName] -> group
  set tap_net [odb::dbNet_create $block "[$spare getName]_tap"]
  foreach entry [dict get $tap_pins $net_name] {
    eco_rewire [lindex $entry 0] $tap_net
  }
  eco_rewire [$spare findITerm A] $net
  eco_rewire [$spare findITerm X] $tap_net
  lappend used_spares [list [$spare getName] $group buf "tap_[string map {/ _ . _} $net_name]" \
    [format %.1f [expr {$distance / double($dbu)}]] 0]
  puts [format "Spare %s (%s) buffers the taps of %s (%.1f um of new wire), %.1f um from its driver" \
    [$spare getName] $group $net_name [expr {$total / double($dbu)}] [expr {$distance / double($dbu)}]]
}

foreach rewire $eco_rewires {
  lassign $rewire kind target pin reference
  if {$kind ne "pin"} {
    eco_fail "rewire of $kind $target: only cell pins are rewired here"
  }
  set iterm [[find_inst $target] findITerm $pin]
  eco_rewire $iterm [reference_net $reference]
  puts "Rewired $target/$pin to [[$iterm getNet] getName]"
}

# ROUTE
# Every cell is locked while the changed nets are routed, and given back its
# own status before the database is written.
set locked [eco_lock_all]
eco_route_nets [dict values $changed] -congestion $::env(REPORTS_DIR)/edit_congestion.rpt \
  -drc $::env(REPORTS_DIR)/edit_drc.rpt
eco_restore_status $locked
global_connect

# ROUTED LENGTHS
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {$length / double($::dbu)}]
}

# CHECKS
set faults [eco_route_faults $changed $::env(REPORTS_DIR)/edit_drc.rpt $::env(REPORTS_DIR)/edit_antennas.txt]

# TIMING THROUGH THE USED SPARES
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
set table [open $::env(USED_SPARES) w]
puts $table "# Written by flow/rev3_edit.tcl: spare, group, function, edit gate, distance to its load (um), wire on its critical path at least (um), routed length of its nets (um), setup slack at the slow corner, hold slack at the fast corner (ns)."
foreach entry $used_spares {
  lassign $entry spare_name group function gate far detour
  set spare [$block findInst $spare_name]
  set length 0
  set nets {}
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set length [expr {$length + [wire_length $net]}]
  }
  set output [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
  set pin [get_pins $spare_name/[$output getName]]
  report_checks -path_delay max -corner slow -through $pin -format full_clock_expanded -digits 3 \
    >> $::env(REPORTS_DIR)/edit_paths.txt
  report_checks -path_delay min -corner fast -through $pin -format full_clock_expanded -digits 3 \
    >> $::env(REPORTS_DIR)/edit_paths.txt
  set setup [format %.3f [get_property [find_timing_paths -through $pin -path_delay max -corner slow] slack]]
  set hold [format %.3f [get_property [find_timing_paths -through $pin -path_delay min -corner fast] slack]]
  puts $table [format "%s %s %s %s %s %s %.1f %s %s" $spare_name $group $function $gate $far $detour $length $setup $hold]
}
close $table
exec cat $::env(USED_SPARES) >@ stdout

lappend faults {*}[eco_slack_faults]

eco_write_outputs
if {[llength $faults]} {
  eco_fail_outputs $faults
}
puts "Metal-only edit: [llength $used_spares] spares used, [dict size $changed] nets routed again, router DRC violations 0"
