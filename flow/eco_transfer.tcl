set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
source flow/scan_cells.tcl
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(CTS_CLUSTER_SIZE)
file mkdir $::env(REPORTS_DIR)

proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc verilog_name {name} {
  string map {\\ {}} $name
}

proc find_inst {name} {
  set inst [$::block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the routed database"
  }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet [odb_name $name]]
  if {$net ne "NULL"} {
    set name "$::eco_prefix$name"
  }
  set net [odb::dbNet_create $::block [odb_name $name]]
  lappend ::touched_nets [$net getName]
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getName] eq $::env(DIODE_CELL)}
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Where a net starts: its driver's origin, or its port's pin.
proc net_origin {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" || [regexp {^sg13g2_dl[hl]} [$master getName]]}
}

# A net and every net below it through buffers, the copies of one signal that
# a new load can join.
proc buffer_tree {root} {
  set nets [list $root]
  set front [list $root]
  while {[llength $front] && [llength $nets] < 50000} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend front [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A leaf of a clock tree clocks flops, not clock gates or SRAMs.
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The copy of the signal nearest to a place that has room for one more load,
# else the nearest copy.
proc nearest_copy {root place {clock 0}} {
  set best NULL
  set best_distance 0
  set full NULL
  set full_distance 0
  set tree [buffer_tree $root]
  foreach net $tree {
    if {$clock && ![clock_leaf $net]} continue
    # A port's own net feeds only its input buffer (sign-off's port_buffers).
    if {[llength [$net getBTerms]] && [llength $tree] > 1} continue
    set origin [net_origin $net]
    if {$origin eq {}} continue
    set step [distance $origin $place]
    if {[load_count $net] < $::max_fanout} {
      if {$best eq "NULL" || $step < $best_distance} {
        set best $net
        set best_distance $step
      }
    } elseif {$full eq "NULL" || $step < $full_distance} {
      set full $net
      set full_distance $step
    }
  }
  if {$best ne "NULL"} {
    return $best
  }
  return $full
}

# RELEASE TIMING
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)
set eco_endpoint_pins {}
foreach rewire $eco_rewires {
  lassign $rewire kind target pin
  if {$kind eq "pin" && ![[[find_inst $target] getMaster] isBlock]} {
    lappend eco_endpoint_pins "[odb_name $target]/$pin"
  }
}
set stage release
source flow/eco_report.tcl

set touched_nets {}
set new_cells {}
set removed_cells {}
set freed_nets {}

# NEW INSTANCES
# Gates and flops are made first and placed later, at the mean of what they
# connect to. Each connection is kept with the reference it came from.
set nodes [dict create]
set connections {}
foreach gate $eco_gates {
  lassign $gate name master_name inputs outputs
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [odb_name $name]]
  lappend new_cells $inst
  dict set nodes $name $inst
  foreach {pin net_name} $outputs {
    set net [new_net $net_name]
    dict set ::eco_nets $net_name $net
    [$inst findITerm $pin] connect $net
  }
  foreach {pin reference} $inputs {
    lappend connections [list $inst $pin $reference]
  }
}

set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name inputs outputs
  if {![dict exists $scan_equivalent $master_name]} {
    error "ECO: new register $name is a $master_name, which has no scan master"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent $master_name]] [odb_name $name]]
  lappend new_cells $inst
  lappend new_flops $inst
  dict set nodes $name $inst
  foreach {pin net_name} $outputs {
    set net [new_net $net_name]
    [$inst findITerm $pin] connect $net
  }
  foreach {pin reference} $inputs {
    lappend connections [list $inst $pin $reference]
  }
}

proc reference_root {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [dict get $::eco_nets $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: no net on port $name"
      }
      return [$bterm getNet]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
    endpoint {
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "ECO: endpoint $name/$pin has no net"
      }
      return $net
    }
    constant {
      return {}
    }
  }
  error "ECO: reference $reference is of no known kind"
}

# PLACES
# Start cells and ports anchor the new cells, which move to the mean of their
# neighbours a few times over.
set anchors [dict create]
set links [dict create]
foreach connection $connections {
  lassign $connection inst pin reference
  if {[lindex $reference 0] eq "net"} {
    set driver [driver_of [reference_root $reference]]
    dict lappend links $inst [$driver getInst]
    dict lappend links [$driver getInst] $inst
  } elseif {[lindex $reference 0] eq "pin" && [dict exists $nodes [lindex $reference 1]]} {
    set source [dict get $nodes [lindex $reference 1]]
    dict lappend links $inst $source
    dict lappend links $source $inst
  } elseif {[lindex $reference 0] ne "constant"} {
    set origin [net_origin [reference_root $reference]]
    if {$origin ne {}} {
      dict lappend anchors $inst $origin
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire kind target pin reference
  if {$kind eq "pin"} {
    set place [[find_inst $target] getLocation]
  } else {
    lassign [[$block findBTerm $target] getFirstPinLocation] found x y
    set place [list $x $y]
  }
  if {[lindex $reference 0] eq "net"} {
    dict lappend anchors [[driver_of [reference_root $reference]] getInst] $place
  }
}

set all_anchors [concat {*}[dict values $anchors]]
if {[llength $all_anchors] == 0} {
  set center [list [expr {[[$block getDieArea] xMax] / 2}] [expr {[[$block getDieArea] yMax] / 2}]]
} else {
  set center [list [expr {[tcl::mathop::+ {*}[lmap p $all_anchors {lindex $p 0}]] / [llength $all_anchors]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $all_anchors {lindex $p 1}]] / [llength $all_anchors]}]]
}
set place [dict create]
foreach inst $new_cells {
  dict set place $inst $center
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set points {}
    if {[dict exists $anchors $inst]} {
      lappend points {*}[dict get $anchors $inst]
    }
    if {[dict exists $links $inst]} {
      foreach other [dict get $links $inst] {
        lappend points [dict get $place $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $inst [dict get $place $inst]
      continue
    }
    dict set next $inst [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set place $next
}

# FOLDS
# A folded register's released path is its long one. Its fold gate goes to
# the register, and the gate that gives the difference goes between the
# register and its own released inputs. Placed among their neighbours, both
# had come 100 to 150 um away and got buffers on those paths.
set folds [dict create]
foreach connection $connections {
  lassign $connection inst pin reference
  if {[lindex $reference 0] eq "endpoint"} {
    dict set folds $inst 1
  }
}
foreach rewire $eco_rewires {
  lassign $rewire kind target pin reference
  if {$kind ne "pin" || [lindex $reference 0] ne "net"} continue
  set fold [[driver_of [reference_root $reference]] getInst]
  if {![dict exists $folds $fold]} continue
  set register [[find_inst $target] getLocation]
  dict set place $fold $register
  foreach iterm [$fold getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach connection $connections {
      lassign $connection inst pin reference
      if {$inst ne $fold || $pin ne [[$iterm getMTerm] getName] || [lindex $reference 0] ne "net"} continue
      set source [[driver_of [reference_root $reference]] getInst]
      if {![dict exists $place $source] || ![dict exists $anchors $source]} continue
      set points [concat [dict get $anchors $source] [list $register]]
      dict set place $source [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
    }
  }
}

foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# Start signals are joined on the copy nearest to the new cell that has room
# under the fanout limit. A clock joins a leaf of its tree within 50 um of
# the flop. Where every such leaf is full, a copy of the nearest leaf's
# buffer is hung from that leaf's parent, so that the flop gets the latency of
# its neighbours. The nearest leaf with room anywhere was up to 1 mm away and
# clocked the first trial's new flops 1.2 ns late.
set clock_reach [expr {50 * $dbu}]
set constant_count 0
proc tie_net {value inst} {
  set master [$::db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set name "$::eco_prefix[expr {$value ? "tiehi" : "tielo"}]_$::constant_count"
  incr ::constant_count
  set tie [odb::dbInst_create $::block $master $name]
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend ::new_cells $tie
  set net [new_net "${name}_net"]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  return $net
}

set clock_buffers 0
proc clock_net {root inst} {
  set place [$inst getLocation]
  set leaves {}
  foreach net [buffer_tree $root] {
    if {![clock_leaf $net]} continue
    set origin [net_origin $net]
    if {$origin eq {}} continue
    lappend leaves [list [distance $origin $place] $net]
  }
  if {[llength $leaves] == 0} {
    error "ECO: the clock net [$root getName] has no leaf for [$inst getName]"
  }
  set leaves [lsort -real -index 0 $leaves]
  foreach leaf $leaves {
    lassign $leaf step net
    if {$step > $::clock_reach} break
    if {[load_count $net] < $::max_fanout} {
      return $net
    }
  }

  set parent NULL
  foreach leaf $leaves {
    set buffer [[driver_of [lindex $leaf 1]] getInst]
    if {![is_buffer $buffer]} continue
    set parent [[$buffer findITerm A] getNet]
    if {[load_count $parent] < $::max_fanout} break
    set parent NULL
  }
  if {$parent eq "NULL"} {
    error "ECO: no clock leaf or parent with room for [$inst getName]"
  }
  set name "$::eco_prefix[string map {\\ {} [ _ ] _} [$inst getName]]_clock_buffer"
  set added [odb::dbInst_create $::block [$buffer getMaster] $name]
  lassign $place x y
  $added setLocation $x $y
  $added setPlacementStatus PLACED
  lappend ::new_cells $added
  [$added findITerm A] connect $parent
  lappend ::touched_nets [$parent getName]
  set net [new_net "${name}_net"]
  [$added findITerm X] connect $net
  incr ::clock_buffers
  return $net
}

foreach connection $connections {
  lassign $connection inst pin reference
  set kind [lindex $reference 0]
  if {$kind eq "constant"} {
    set net [tie_net [lindex $reference 1] $inst]
  } elseif {$kind in {net endpoint} || ($kind eq "pin" && [dict exists $nodes [lindex $reference 1]])} {
    set net [reference_root $reference]
  } elseif {$pin eq "CLK"} {
    set net [clock_net [reference_root $reference] $inst]
  } else {
    set net [nearest_copy [reference_root $reference] [$inst getLocation]]
  }
  [$inst findITerm $pin] connect $net
  lappend touched_nets [$net getName]
}

# REWIRED ENDPOINTS
proc disconnect {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::freed_nets $net
    lappend ::touched_nets [$net getName]
    $iterm disconnect
  }
}

foreach rewire $eco_rewires {
  lassign $rewire kind target pin reference
  if {$kind eq "pin"} {
    set inst [find_inst $target]
    set iterm [$inst findITerm $pin]
    set place [$inst getLocation]
  } else {
    set bterm [$block findBTerm $target]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      error "ECO: output port $target is not driven by a buffer"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    set place [$inst getLocation]
  }
  if {[lindex $reference 0] eq "constant"} {
    set net [tie_net [lindex $reference 1] $inst]
  } elseif {[lindex $reference 0] eq "net" || [dict exists $nodes [lindex $reference 1]]} {
    set net [reference_root $reference]
  } else {
    set net [nearest_copy [reference_root $reference] $place [expr {$pin eq "CLK"}]]
  }
  disconnect $iterm
  $iterm connect $net
  lappend touched_nets [$net getName]
}

# SCAN CHAINS
# The stitch's chain file gives each flop's chain and clock. A new flop goes
# into the chain of its clock next to the nearest flop there, after it unless
# that would end the chain on a flop without a reset, and never between a
# synchronizer's two stages.
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      lappend chains [list $index $clock {}]
      continue
    }
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list $line]]
  }
  close $file
  return $chains
}

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Port at the root of a clock net, through buffers and clock gates
proc clock_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

set chains [read_chains $::env(SCAN_CHAINS_IN)]
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched {}
foreach inst $new_flops {
  [$inst findITerm SCE] connect [nearest_copy $scan_enable [$inst getLocation]]
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "ECO: new flop [$inst getName] has no clock port at the root of its clock"
  }
  set place [$inst getLocation]
  set best {}
  set best_distance 0
  foreach chain $chains {
    lassign $chain index chain_clock members
    if {$chain_clock ne $clock} continue
    set position 0
    foreach member $members {
      set other [find_inst $member]
      set step [distance [$other getLocation] $place]
      if {$best eq {} || $step < $best_distance} {
        set best [list $index $position]
        set best_distance $step
      }
      incr position
    }
  }
  if {$best eq {}} {
    error "ECO: no chain on $clock for [$inst getName]"
  }
  lassign $best index position
  set members [lindex $chains $index 2]
  set neighbour [find_inst [lindex $members $position]]
  if {[string match {*sync.meta*} [lindex $members $position]]} {
    incr position
  }
  set after [expr {$position + 1}]
  if {$after == [llength $members] && ![has_reset $inst]} {
    set after $position
  }
  if {$after > 0 && [string match {*sync.meta*} [lindex $members [expr {$after - 1}]]]} {
    incr after
  }

  # Previous Q, or the chain's scan input
  if {$after == 0} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  } else {
    set previous [[[find_inst [lindex $members [expr {$after - 1}]]] findITerm Q] getNet]
  }
  set output [[$inst findITerm Q] getNet]
  if {$after == [llength $members]} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lappend touched_nets [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $output
  } else {
    set next [[find_inst [lindex $members $after]] findITerm SCD]
    lappend touched_nets [[$next getNet] getName]
    $next disconnect
    $next connect $output
  }
  [$inst findITerm SCD] connect $previous
  lappend touched_nets [$previous getName] [$output getName]
  lset chains $index 2 [linsert $members $after [verilog_name [$inst getName]]]
  lappend stitched "[verilog_name [$inst getName]] chain $index place $after"
}

# REMOVED FLOPS
# A removed flop's chain neighbours are joined across it.
foreach name $eco_removed_flops {
  set inst [find_inst $name]
  set chain_name [verilog_name [$inst getName]]
  set found 0
  foreach chain $chains {
    lassign $chain index clock members
    set position [lsearch -exact $members $chain_name]
    if {$position < 0} continue
    set previous [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$position == [llength $members] - 1} {
      if {$position == 0 || ![has_reset [find_inst [lindex $members end-1]]]} {
        error "ECO: removing $name leaves chain $index without a flop with a reset at its end"
      }
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      $scan_out disconnect
      $scan_out connect $previous
    } else {
      set next [[find_inst [lindex $members [expr {$position + 1}]]] findITerm SCD]
      $next disconnect
      $next connect $previous
    }
    lappend touched_nets [$previous getName]
    lset chains $index 2 [lreplace $members $position $position]
    set found 1
  }
  if {!$found} {
    error "ECO: removed flop $name is in no chain"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend freed_nets [$iterm getNet]
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [verilog_name [$inst getName]]
  odb::dbInst_destroy $inst
}

# DEAD START GATES
# A start gate, repair buffer or tie cell that drives nothing any more goes,
# with the antenna diodes of its output, until none is left. Nets are only
# destroyed at the end, once no list holds them. A spare cell that an earlier
# metal-only revision took is held, so it stays where it is and goes back to
# the tie nets that it had before that revision (ECO_SPARE_TIES: cell, pin,
# net), with its output open.
set spare_ties [dict create]
if {[info exists ::env(ECO_SPARE_TIES)]} {
  set file [open $::env(ECO_SPARE_TIES)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3 && ![string match "#*" $line]} {
      lassign $line cell pin net
      dict set spare_ties $cell $pin $net
    }
  }
  close $file
}
set returned_spares {}

proc remove_diodes {net} {
  foreach load [$net getITerms] {
    if {[is_diode [$load getInst]]} {
      lappend ::removed_cells [verilog_name [[$load getInst] getName]]
      odb::dbInst_destroy [$load getInst]
    }
  }
}

proc return_spare {inst} {
  set name [verilog_name [$inst getName]]
  if {![dict exists $::spare_ties $name]} {
    error "ECO: $name drives nothing any more, but it is held and no spare ties are given for it"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    lappend ::touched_nets [$pin_net getName]
    if {[$iterm isInputSignal]} {
      if {![dict exists $::spare_ties $name $pin]} {
        error "ECO: no spare tie for $name $pin"
      }
      set tie [$::block findNet [dict get $::spare_ties $name $pin]]
      if {$tie eq "NULL"} {
        error "ECO: the tie net [dict get $::spare_ties $name $pin] of $name $pin is missing"
      }
      $iterm connect $tie
      lappend ::touched_nets [$tie getName]
      lappend ::front $pin_net
    } else {
      lappend ::dead_nets [$pin_net getName]
      remove_diodes $pin_net
    }
  }
  $inst setDoNotTouch 1
  lappend ::returned_spares $name
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set dead_nets {}
set front $freed_nets
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[$net isSpecial] || [load_count $net] > 0 || [llength [$net getBTerms]] > 0} continue
  lappend dead_nets [$net getName]
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [is_sequential $inst] || [dict exists $new_names [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set used 1
    }
  }
  if {$used} continue
  if {[$inst isDoNotTouch]} {
    return_spare $inst
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    } else {
      lappend dead_nets [$pin_net getName]
      remove_diodes $pin_net
    }
  }
  lappend removed_cells [verilog_name [$inst getName]]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    lappend front $input
    lappend touched_nets [$input getName]
  }
}
foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# RECORDS
set chain_file [open $::env(SCAN_CHAINS_OUT) w]
puts $chain_file "# Written by flow/eco_transfer.tcl from the stitch's chains: chain, clock, length, then the flops from scan_in to scan_out."
foreach chain $chains {
  lassign $chain index clock members
  puts $chain_file "chain $index $clock [llength $members]"
  foreach member $members {
    puts $chain_file $member
  }
}
close $chain_file

set names [dict create]
foreach name $touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set names $name 1
  }
}
set file [open $::env(ECO_TOUCHED_NETS) w]
puts $file [join [lsort [dict keys $names]] \n]
close $file
set file [open $::env(ECO_NEW_CELLS) w]
puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
close $file
set file [open $::env(ECO_REMOVED_CELLS) w]
puts $file [join [lsort $removed_cells] \n]
close $file
if {[info exists ::env(ECO_RETURNED_SPARES)]} {
  set file [open $::env(ECO_RETURNED_SPARES) w]
  puts $file "# Written by flow/eco_transfer.tcl: spare cells that the ECO gave back to their ties."
  foreach name [lsort $returned_spares] {
    puts $file $name
  }
  close $file
}

set summary [open $::env(REPORTS_DIR)/transfer_summary.txt w]
puts $summary "cells added [llength $new_cells] ([llength $eco_gates] gates, [llength $new_flops] flops, $constant_count tie cells, $clock_buffers clock buffers)"
puts $summary "cells removed [llength $removed_cells]"
puts $summary "endpoints rewired [llength $eco_rewires]"
if {[llength $returned_spares]} {
  puts $summary "spare cells returned [llength $returned_spares]: [join [lsort $returned_spares] {, }]"
}
puts $summary "nets touched [dict size $names]"
foreach line $stitched {
  puts $summary "stitched $line"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/transfer_summary.txt]

write_db $::env(DB_OUT)
