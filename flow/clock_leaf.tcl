# CLOCK LEAVES FOR NEW FLOPS
# clock_join INST OWNER ?ROOT? puts a new flop on the clock tree as G1 of the
# design review asks: on a leaf of its own root within leaf_reach um that
# keeps kept_free free sinks inside the filter engine and control block
# regions; else on a new leaf buffer, named after OWNER, on a parent with
# room within parent_reach um; else it moves the flop up to move_reach um
# toward a leaf. Each fallback is listed in the namespace's variables.
namespace eval clock_leaf {
  variable fanout $::env(CTS_CLUSTER_SIZE)
  variable leaf_reach 50.0
  variable parent_reach 100.0
  # Free sinks that every leaf over the filter engine and the control block
  # keeps for later fixes.
  variable kept_free 4
  variable regions {}
  variable crowded {}
  # Flops moved toward a leaf with room, and how far a flop may move.
  variable moved {}
  variable move_reach 30.0
  # Flops whose nearest parent with room lies beyond reach, with its distance.
  variable far {}
  # With leaves_only set, a flop joins existing leaves only, since a new leaf
  # buffer loads a parent of the release tree and shifts the latency of every
  # leaf below it, and its distance to the leaf driver is kept. The rev2
  # stage leaves it off: its spare flops have a tree of their own.
  variable leaves_only 0
  variable leaf_distances {}
}

proc clock_leaf::block {} {
  ord::get_db_block
}

proc clock_leaf::microns {value} {
  expr {double($value) / [[block] getDbUnitsPerMicron]}
}

proc clock_leaf::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Inputs on a net, antenna diodes left out as the fanout limit leaves them.
proc clock_leaf::sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
      incr count
    }
  }
  return $count
}

proc clock_leaf::is_flop_clock {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"}
}

# A leaf clocks flops only, and its driver is a buffer of the tree.
proc clock_leaf::is_leaf {net} {
  set driver [driver $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} continue
    if {![is_flop_clock $iterm]} {
      return 0
    }
    incr flops
  }
  expr {$flops > 0}
}

proc clock_leaf::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_leaf::distance {a b} {
  microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest pin of a net to a place, in um.
proc clock_leaf::net_distance {net place} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set best [tcl::mathfunc::min $best [distance [center [$iterm getInst]] $place]]
  }
  return $best
}

# REGIONS
# The filter engine and the control block, each the box of its cells'
# locations between the 2nd and the 98th percentile, so that a few cells far
# from the rest do not widen it.
proc clock_leaf::find_regions {} {
  variable regions
  if {[llength $regions]} {
    return $regions
  }
  foreach {name pattern} {filter {^(core\.)?filter\.} control {^(core\.)?registers\.}} {
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 100} {
      error "Clock leaves: no cells of the $name region"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {int([llength $xs] * 0.02)}]
    set high [expr {int([llength $xs] * 0.98)}]
    lappend regions $name [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  }
  return $regions
}

proc clock_leaf::in_regions {place} {
  lassign $place x y
  foreach {name box} [find_regions] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sinks that a leaf may take in all, with the free sinks kept over the
# regions.
proc clock_leaf::capacity {net} {
  variable fanout
  variable kept_free
  if {[in_regions [center [[driver $net] getInst]]]} {
    return [expr {$fanout - $kept_free}]
  }
  return $fanout
}

# Every net of the tree below a root, through buffers.
proc clock_leaf::tree {root} {
  set nets [list $root]
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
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

# JOIN
# A flop joins the nearest leaf within leaf_reach that has room. Otherwise a
# copy of the nearest leaf's buffer is hung from the nearest parent with room
# within parent_reach, beside the flop, so that the flop gets about the
# latency of its neighbours. The new buffer is named after the owner.
interp alias {} clock_join {} clock_leaf::join
proc clock_leaf::join {inst owner {root_name clk}} {
  variable leaf_reach
  variable parent_reach
  set block [block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "Clock leaves: no clock net $root_name"
  }
  set place [center $inst]
  set leaves {}
  set parents [dict create]
  foreach net [tree $root] {
    if {![is_leaf $net]} continue
    set step [distance [center [[driver $net] getInst]] $place]
    lappend leaves [list $step $net]
    set parent [[[[driver $net] getInst] findITerm A] getNet]
    dict set parents $parent 1
  }
  if {![llength $leaves]} {
    error "Clock leaves: the clock $root_name has no leaf"
  }
  set leaves [lsort -real -index 0 $leaves]
  set clock_pin [$inst findITerm CLK]
  if {$::clock_leaf::leaves_only} {
    foreach leaf $leaves {
      lassign $leaf step net
      if {[sinks $net] < [capacity $net]} {
        $clock_pin connect $net
        lappend ::clock_leaf::leaf_distances $step
        return $net
      }
    }
    error "Clock leaves: no leaf with room for [$inst getName]"
  }
  foreach leaf $leaves {
    lassign $leaf step net
    if {$step > $leaf_reach} break
    if {[sinks $net] < [capacity $net]} {
      $clock_pin connect $net
      return $net
    }
  }

  set best NULL
  set best_step 0
  dict for {parent unused} $parents {
    if {[sinks $parent] >= $::clock_leaf::fanout} continue
    set step [net_distance $parent $place]
    if {$step <= $parent_reach && ($best eq "NULL" || $step < $best_step)} {
      set best $parent
      set best_step $step
    }
  }
  # Last, a leaf within reach that has room below the fanout limit, though it
  # then keeps fewer free sinks. Each such join is listed.
  if {$best eq "NULL"} {
    foreach leaf $leaves {
      lassign $leaf step net
      if {$step > $leaf_reach} break
      if {[sinks $net] < $::clock_leaf::fanout} {
        $clock_pin connect $net
        lappend ::clock_leaf::crowded [list [$inst getName] [$net getName]]
        return $net
      }
    }
    # A flop a little beyond reach of a leaf with room moves toward it, to
    # within reach, and is legalized with the other new cells.
    set nearest_leaf 1e9
    foreach leaf $leaves {
      lassign $leaf step net
      if {[sinks $net] < $::clock_leaf::fanout} {
        set nearest_leaf $step
        break
      }
    }
    if {$nearest_leaf <= $leaf_reach + $::clock_leaf::move_reach} {
      lassign [center [[driver $net] getInst]] x0 y0
      lassign $place x1 y1
      set share [expr {($leaf_reach - 5.0) / $nearest_leaf}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {int($x + ($x0 - $x1) * (1 - $share))}] [expr {int($y + ($y0 - $y1) * (1 - $share))}]
      $clock_pin connect $net
      lappend ::clock_leaf::crowded [list [$inst getName] [$net getName]]
      lappend ::clock_leaf::moved [list [$inst getName] [format %.0f [expr {$nearest_leaf - $leaf_reach + 5.0}]]]
      return $net
    }
    # Else the nearest parent with room at any distance, listed as beyond
    # reach.
    set best_step 1e9
    dict for {parent unused} $parents {
      if {[sinks $parent] >= $::clock_leaf::fanout} continue
      set step [net_distance $parent $place]
      if {$step < $best_step} {
        set best $parent
        set best_step $step
      }
    }
    if {$best eq "NULL"} {
      error "Clock leaves: no leaf or parent with room for [$inst getName]"
    }
    lappend ::clock_leaf::far [list [$inst getName] [format %.0f $best_step]]
  }
  set model [[driver [lindex $leaves 0 1]] getInst]
  set name "${owner}_clock_buffer"
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
    set name "${owner}_${index}_clock_buffer"
  }
  set buffer [odb::dbInst_create $block [$model getMaster] $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $clock_pin connect $net
  return $net
}
