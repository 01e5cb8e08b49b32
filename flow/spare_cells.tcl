# SPARE CELLS
# Sourced by the rev2 place stage. Puts groups of spare cells on a staggered
# grid over the free rows, denser over the filter engine and the control
# block, with lines of groups in the SRAM channels and fill groups where rows
# are still far from one; ties each input to a tie cell beside it, clocks the
# spare flops from a tree of their own, and writes the spare list.
# A session may hold its own clock_join already.
if {[info commands clock_join] eq ""} {
  source flow/clock_leaf.tcl
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CORE AND KEEP-OUT BOXES
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core {}
foreach row $rows {
  set box [$row getBBox]
  if {$core eq {}} {
    set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $core x0 y0 x1 y1
    set core [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1

# A macro's box lies inside its halo's blockage, and only the outer boxes are kept.
set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set contained 0
  foreach other $boxes {
    if {$other ne $box && [inside $x0 $y0 $other] && [inside $x1 $y1 $other]} {
      set contained 1
    }
  }
  if {!$contained && $box ni $keepouts} {
    lappend keepouts $box
  }
}

# REGIONS
# The filter engine and the control block get twice the density. Each box
# holds the 2% to 98% quantiles of its cells' centres.
set region_patterns {
  filter  {^(core\.)?filter\.}
  control {^(core\.)?registers\.}
}
set region_x [dict create]
set region_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {region pattern} $region_patterns {
    if {[regexp $pattern $name]} {
      lassign [centre $inst] x y
      dict lappend region_x $region $x
      dict lappend region_y $region $y
    }
  }
}

proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]
}

set spare_regions [dict create]
foreach {region pattern} $region_patterns {
  if {![dict exists $region_x $region]} {
    error "Spare cells: no cell matches $pattern for the $region region"
  }
  set xs [dict get $region_x $region]
  set ys [dict get $region_y $region]
  dict set spare_regions $region [list [quantile $xs 0.02] [quantile $ys 0.02] [quantile $xs 0.98] [quantile $ys 0.98]]
}

# SRAM CHANNELS
# A band of rows lower than one grid pitch between two macros, or between a
# macro and the core's edge, gets a line of groups of its own. A band of one
# row is left out, because the halo's blockage takes that row.
set pitch_um 200
if {[info exists ::env(SPARE_PITCH)]} {
  set pitch_um $::env(SPARE_PITCH)
}
set pitch [expr {$pitch_um * $dbu}]
set channels {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set above $core_y1
  set below $core_y0
  set above_x [list $x0 $x1]
  foreach other $keepouts {
    lassign $other ox0 oy0 ox1 oy1
    set overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]
    if {$overlap <= 0.5 * min($x1 - $x0, $ox1 - $ox0)} continue
    if {$oy0 >= $y1 && $oy0 < $above} {
      set above $oy0
      set above_x [list [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
    }
    if {$oy1 <= $y0 && $oy1 > $below} {
      set below $oy1
    }
  }
  if {$above - $y1 >= 2 * $row_height && $above - $y1 < $pitch} {
    lappend channels [list {*}$above_x $y1 $above]
  }
  if {$below == $core_y0 && $y0 - $below >= 2 * $row_height && $y0 - $below < $pitch} {
    lappend channels [list $x0 $x1 $below $y0]
  }
}

# GRID POINTS
# Rows of points run from a quarter pitch inside each edge, at most one pitch
# apart, and every other row is shifted by half its step. That puts every
# open site within 0.75 pitch (Manhattan) of a point, which leaves room for
# detours around the macros within the 200 um reach.
proc staggered_grid {box pitch} {
  lassign $box x0 y0 x1 y1
  set points {}
  set height [expr {$y1 - $y0 - $pitch / 2.0}]
  set width [expr {$x1 - $x0 - $pitch / 2.0}]
  set row_count [expr {$height > 0 ? int(ceil($height / $pitch)) + 1 : 1}]
  set column_count [expr {$width > 0 ? int(ceil($width / $pitch)) + 1 : 1}]
  set row_step [expr {$row_count > 1 ? $height / ($row_count - 1) : 0}]
  set column_step [expr {$column_count > 1 ? $width / ($column_count - 1) : $pitch}]
  for {set r 0} {$r < $row_count} {incr r} {
    set y [expr {$row_count > 1 ? $y0 + $pitch / 4.0 + $r * $row_step : ($y0 + $y1) / 2.0}]
    set shift [expr {$r % 2 ? $column_step / 2.0 : 0}]
    for {set c 0} {$c < $column_count} {incr c} {
      set x [expr {$column_count > 1 ? $x0 + $pitch / 4.0 + $c * $column_step + $shift : ($x0 + $x1) / 2.0 + $shift}]
      if {$x > $x1} continue
      lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
  return $points
}

proc blocked {x y skip} {
  if {[inside_any $x $y [concat $::keepouts $skip]]} {
    return 1
  }
  foreach channel $::channels {
    lassign $channel x0 x1 y0 y1
    if {[inside $x $y [list $x0 $y0 $x1 $y1]]} {
      return 1
    }
  }
  return 0
}

# A point in a keep-out box moves 10 um past the nearest side that opens on
# free rows, if that is at most 0.6 pitch away, and is dropped otherwise.
# Without the move, the rows along an SRAM's open side lie between two rows
# of points that both lost theirs to the SRAM.
proc relocate {x y skip} {
  set holder {}
  foreach box $::keepouts {
    if {[inside $x $y $box]} {
      set holder $box
    }
  }
  if {$holder eq {}} {
    return [expr {[blocked $x $y $skip] ? {} : [list $x $y]}]
  }
  lassign $holder x0 y0 x1 y1
  set step [expr {10 * $::dbu}]
  set sides [list [list [expr {$x - $x0 + $step}] [expr {$x0 - $step}] $y] \
    [list [expr {$x1 - $x + $step}] [expr {$x1 + $step}] $y] \
    [list [expr {$y - $y0 + $step}] $x [expr {$y0 - $step}]] \
    [list [expr {$y1 - $y + $step}] $x [expr {$y1 + $step}]]]
  foreach side [lsort -integer -index 0 $sides] {
    lassign $side distance new_x new_y
    if {$distance > 0.6 * $::pitch} break
    if {[inside $new_x $new_y $::core] && ![blocked $new_x $new_y $skip]} {
      return [list $new_x $new_y]
    }
  }
  return {}
}

set points {}
set region_boxes [dict values $spare_regions]
foreach point [staggered_grid $core $pitch] {
  lassign $point x y
  if {[inside_any $x $y $region_boxes]} continue
  set point [relocate $x $y $region_boxes]
  if {$point ne {}} {
    lappend points [list {*}$point base]
  }
}
set covered {}
dict for {region box} $spare_regions {
  foreach point [staggered_grid $box [expr {$pitch / sqrt(2)}]] {
    lassign $point x y
    if {[inside_any $x $y $covered]} continue
    set point [relocate $x $y $covered]
    if {$point ne {}} {
      lappend points [list {*}$point $region]
    }
  }
  lappend covered $box
}
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set count [expr {max(1, int(ceil(($x1 - $x0) / double($pitch))))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $count)}] [expr {($y0 + $y1) / 2}] channel]
  }
}
set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]

# GROUP CONTENTS
# The mix follows the cell types of ECO 1's cones (A22OI, INV, AOI21, NAND2,
# NOR2 and OAI21 led), with two flops of the design's own scan type.
set group_mix {
  dff   sg13g2_sdfrbpq_1     2
  inv   sg13g2_inv_1         2
  buf   sg13g2_buf_2         1
  nand2 sg13g2_nand2_1       2
  nor2  sg13g2_nor2_1        2
  and2  sg13g2_and2_1        1
  or2   sg13g2_or2_1         1
  xor2  sg13g2_xor2_1        1
  mux2  sg13g2_mux2_1        1
  a21oi sg13g2_a21oi_1       2
  o21ai sg13g2_o21ai_1       1
  a22oi sg13g2_a22oi_1       1
  delay sg13g2_dlygate4sd3_1 1
}
set tie_fanout 8

# FREE SITES
# Every placed cell and every blockage is booked in bins of one row by 20 um.
# A group's cells then take the free sites nearest its point, the widest
# first, so that the flops find gaps of their width.
set bin_width [expr {20 * $dbu}]
set row_segments [dict create]
foreach row $rows {
  set box [$row getBBox]
  set level [expr {([$box yMin] - $core_y0) / $row_height}]
  dict lappend row_segments $level [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

set booked [dict create]
proc book {x0 y0 x1 y1} {
  set first [expr {max(0, ($y0 - $::core_y0) / $::row_height)}]
  set last [expr {($y1 - 1 - $::core_y0) / $::row_height}]
  for {set level $first} {$level <= $last} {incr level} {
    for {set bin [expr {$x0 / $::bin_width}]} {$bin <= ($x1 - 1) / $::bin_width} {incr bin} {
      dict lappend ::booked $level,$bin [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
  set box [$inst getBBox]
  book [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  book $x0 [expr {$y0 + 1}] $x1 $y1
}
# The cells on the block's port nets keep PORT_CLEARANCE um of free sites
# round them. The detailed router moves wires already in the design to make
# way for new ones, and a port net's wire gives the LEF's antenna figures,
# which stay release 1.1's: at twelve antennas spare groups beside an input
# and an output buffer moved both port nets.
set port_clearance [expr {$::env(PORT_CLEARANCE) * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    book [expr {[$box xMin] - $port_clearance}] [expr {[$box yMin] - $port_clearance}] \
      [expr {[$box xMax] + $port_clearance}] [expr {[$box yMax] + $port_clearance}]
  }
}

proc free_gaps {level x0 x1} {
  if {![dict exists $::row_segments $level]} {
    return {}
  }
  set taken {}
  for {set bin [expr {$x0 / $::bin_width}]} {$bin <= $x1 / $::bin_width} {incr bin} {
    if {[dict exists $::booked $level,$bin]} {
      lappend taken {*}[dict get $::booked $level,$bin]
    }
  }
  set taken [lsort -integer -index 0 [lsort -unique $taken]]
  set y [expr {$::core_y0 + $level * $::row_height}]
  set gaps {}
  foreach segment [dict get $::row_segments $level] {
    lassign $segment start end orient site
    set from [expr {max($start, $x0)}]
    set to [expr {min($end, $x1)}]
    foreach interval $taken {
      lassign $interval a b
      if {$b <= $from || $a >= $to} continue
      if {$a > $from} {
        lappend gaps [list $from $a $y $orient $start $site]
      }
      set from [expr {max($from, $b)}]
    }
    if {$to > $from} {
      lappend gaps [list $from $to $y $orient $start $site]
    }
  }
  return $gaps
}

# The free slot for a cell of the given width whose centre is nearest the
# target, on the site grid.
proc nearest_slot {gaps width target_x target_y} {
  set best {}
  set best_distance {}
  foreach gap $gaps {
    lassign $gap a b y orient start site
    set low [expr {$start + int(ceil(($a - $start) / double($site))) * $site}]
    set high [expr {$start + int(floor(($b - $width - $start) / double($site))) * $site}]
    if {$high < $low} continue
    set x [expr {$start + round(($target_x - $width / 2.0 - $start) / double($site)) * $site}]
    set x [expr {min(max($x, $low), $high)}]
    set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $::row_height / 2.0 - $target_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list $x $y $orient]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Cells packed one by one into the free sites of a window, each taking its
# slot out of the gaps. Returns the slots, the largest distance from the
# target and the gaps left.
set window_x [expr {60 * $dbu}]
set window_rows 6
proc window_gaps {target_x target_y} {
  set level [expr {($target_y - $::core_y0) / $::row_height}]
  set gaps {}
  for {set r [expr {$level - $::window_rows}]} {$r <= $level + $::window_rows} {incr r} {
    lappend gaps {*}[free_gaps $r [expr {$target_x - $::window_x}] [expr {$target_x + $::window_x}]]
  }
  return $gaps
}

proc pack {gaps cells target_x target_y} {
  set slots {}
  set worst 0
  foreach cell $cells {
    lassign $cell name master
    set width [$master getWidth]
    lassign [nearest_slot $gaps $width $target_x $target_y] slot distance
    if {$slot eq {}} {
      return [list {} inf $gaps]
    }
    lassign $slot x y
    set worst [expr {max($worst, $distance)}]
    lappend slots [list $name $master {*}$slot]
    set remaining {}
    foreach gap $gaps {
      lassign $gap a b gap_y
      if {$gap_y == $y && $x >= $a && $x + $width <= $b} {
        if {$x > $a} {
          lappend remaining [lreplace $gap 1 1 $x]
        }
        if {$b > $x + $width} {
          lappend remaining [lreplace $gap 0 0 [expr {$x + $width}]]
        }
      } else {
        lappend remaining $gap
      }
    }
    set gaps $remaining
  }
  return [list $slots $worst $gaps]
}

proc slot_centre {slot} {
  lassign $slot name master x y
  list [expr {$x + [$master getWidth] / 2.0}] [expr {$y + $::row_height / 2.0}]
}

# The tied inputs of the packed cells with what each needs: RESET_B high,
# the flops' D, SCD and SCE low, a gate's input either.
proc group_loads {slots} {
  set loads {}
  foreach slot $slots {
    lassign [slot_centre $slot] x y
    foreach mterm [[lindex $slot 1] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      set pin [$mterm getName]
      if {$pin eq "CLK"} continue
      set need [expr {$pin eq "RESET_B" ? "high" : ($pin in {D SCD SCE} ? "low" : "any")}]
      lappend loads [list [lindex $slot 0] $pin $x $y $need]
    }
  }
  return $loads
}

# Up to count loads nearest a point, within the tie reach of it unless all
# are asked for, of the needs given.
set tie_reach [expr {12 * $dbu}]
proc nearest_loads {loads x y count needs} {
  set ranked {}
  foreach load $loads {
    if {[lindex $load 4] ni $needs} continue
    set distance [expr {abs([lindex $load 2] - $x) + abs([lindex $load 3] - $y)}]
    if {$distance <= $::tie_reach || $count >= [llength $loads]} {
      lappend ranked [list $distance $load]
    }
  }
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}
}

proc without {loads taken} {
  set remaining {}
  foreach load $loads {
    if {$load ni $taken} {
      lappend remaining $load
    }
  }
  return $remaining
}

# Where the ties should stand: one tie-high beside each flop, taking the gate
# inputs within 12 um of it, and tie-lows that each take the load farthest
# from the target and up to seven others within 12 um of it. Each stands at
# the middle of its loads' box.
proc tie_plan {loads target_x target_y} {
  set plan {}
  foreach reset [lsearch -all -inline -index 4 $loads high] {
    set chunk [list $reset {*}[nearest_loads $loads [lindex $reset 2] [lindex $reset 3] \
      [expr {$::tie_fanout - 1}] any]]
    set loads [without $loads $chunk]
    lappend plan [list high {*}[middle $chunk]]
  }
  while {[llength $loads]} {
    set seed [lindex [nearest_loads $loads $target_x $target_y [llength $loads] {low any}] end]
    set chunk [nearest_loads $loads [lindex $seed 2] [lindex $seed 3] $::tie_fanout {low any}]
    set loads [without $loads $chunk]
    lappend plan [list low {*}[middle $chunk]]
  }
  return $plan
}

proc middle {loads} {
  set xs [lsort -real [lmap load $loads {lindex $load 2}]]
  set ys [lsort -real [lmap load $loads {lindex $load 3}]]
  list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
}

# A whole group. A first packing of the cells shows where the ties should
# stand. The flops keep their sites, the ties take theirs next, and the
# other cells pack around them. Each input then joins the nearest tie of its
# need with room, the nearest pairs first and the flops' inputs ahead of the
# gates'. A tie left without loads is dropped.
proc pack_group {group cells target_x target_y} {
  set start_gaps [window_gaps $target_x $target_y]
  lassign [pack $start_gaps $cells $target_x $target_y] slots
  if {$slots eq {}} {
    return [list {} {} inf inf]
  }

  set gaps $start_gaps
  set kept {}
  set rest {}
  foreach cell $cells slot $slots {
    if {[[lindex $cell 1] findMTerm CLK] eq "NULL"} {
      lappend rest $cell
      continue
    }
    lassign [slot_centre $slot] x y
    lassign [pack $gaps [list $cell] $x $y] packed distance gaps
    lappend kept {*}$packed
  }
  set tie_slots {}
  set index [dict create high 0 low 0]
  foreach tie [tie_plan [group_loads $slots] $target_x $target_y] {
    lassign $tie level x y
    set master [$::db findMaster [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    lassign [pack $gaps [list [list ${group}_tie${level} $master]] $x $y] packed distance gaps
    if {$packed eq {}} {
      return [list {} {} inf inf]
    }
    lappend tie_slots [list [lindex $packed 0] $level]
  }
  lassign [pack $gaps $rest $target_x $target_y] slots worst
  if {$slots eq {}} {
    return [list {} {} inf inf]
  }
  foreach slot $kept {
    lassign [slot_centre $slot] x y
    set worst [expr {max($worst, abs($x - $target_x) + abs($y - $target_y))}]
  }
  set slots [concat $kept $slots]

  set loads [group_loads $slots]
  set pairs {}
  foreach load $loads {
    foreach tie $tie_slots {
      lassign $tie tie_slot level
      if {[lindex $load 4] ne "any" && [lindex $load 4] ne $level} continue
      lassign [slot_centre $tie_slot] x y
      lappend pairs [list [expr {abs($x - [lindex $load 2]) + abs($y - [lindex $load 3])}] $load $tie]
    }
  }
  set joined [dict create]
  set tie_loads [dict create]
  set tie_worst 0
  set pairs [lsort -real -index 0 $pairs]
  foreach round {fixed any} {
    foreach pair $pairs {
      lassign $pair distance load tie
      if {($round eq "fixed") == ([lindex $load 4] eq "any")} continue
      if {[dict exists $joined $load]} continue
      if {[dict exists $tie_loads $tie] && [llength [dict get $tie_loads $tie]] >= $::tie_fanout} continue
      dict set joined $load 1
      dict lappend tie_loads $tie [lrange $load 0 1]
      set tie_worst [expr {max($tie_worst, $distance)}]
    }
  }
  if {[dict size $joined] < [llength $loads]} {
    return [list {} {} inf inf]
  }

  set ties {}
  foreach tie $tie_slots {
    if {![dict exists $tie_loads $tie]} continue
    lassign $tie tie_slot level
    set count [dict get $index $level]
    dict incr index $level
    lset tie_slot 0 "[lindex $tie_slot 0]_$count"
    lassign [slot_centre $tie_slot] x y
    set worst [expr {max($worst, abs($x - $target_x) + abs($y - $target_y))}]
    lappend ties [list $tie_slot $level [dict get $tie_loads $tie]]
  }
  return [list $slots $ties $worst $tie_worst]
}

proc commit {slot} {
  lassign $slot name master x y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  book $x $y [expr {$x + [$master getWidth]}] [expr {$y + $::row_height}]
  return $inst
}

# CLUSTERS
# A cell more than 30 um (Manhattan) from its group's point, or a tie more
# than 20 um from a load, fails the run. Where the free sites around a point
# cannot hold the group within 26 um, with each tie within 16 um of its
# loads, the point moves by up to 30 um to where they can. Failing that it
# moves to the nearest place within the limits, in steps of 5 um up to 80 um
# and of 10 um up to 150 um. The list keeps both points, and the fill below
# mends the reach.
set offset_limit [expr {30 * $dbu}]
set tie_limit [expr {20 * $dbu}]
set offset_goal [expr {26 * $dbu}]
set tie_goal [expr {16 * $dbu}]
set goal_reach 30
set moves {}
for {set dx -150} {$dx <= 150} {incr dx 5} {
  for {set dy -150} {$dy <= 150} {incr dy 5} {
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= 80 || ($distance <= 150 && $dx % 10 == 0 && $dy % 10 == 0)} {
      lappend moves [list $distance $dx $dy]
    }
  }
}
set moves [lmap move [lsort -integer -index 0 $moves] {lrange $move 1 2}]

set groups [dict create]
set spare_names [dict create]
set tie_count 0
set group_index 0
proc place_group {x y kind} {
  global db dbu block groups spare_names tie_count group_index group_mix moves
  global offset_goal tie_goal offset_limit tie_limit goal_reach
  set group [format spare_%03d $group_index]
  incr group_index
  set cells {}
  foreach {suffix master_name count} $group_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spare cells: no master $master_name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list ${group}_${suffix}_$i $master]
    }
  }
  set cells [lsort -command {apply {{a b} {
    expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
  }}} $cells]

  set best {}
  set best_score inf
  set within {}
  foreach move $moves {
    lassign $move dx dy
    if {$within ne {} && abs($dx) + abs($dy) > $goal_reach} break
    set target_x [expr {$x + $dx * $dbu}]
    set target_y [expr {$y + $dy * $dbu}]
    lassign [pack_group $group $cells $target_x $target_y] slots ties worst tie_worst
    set candidate [list $slots $ties $target_x $target_y]
    if {$worst <= $offset_goal && $tie_worst <= $tie_goal} {
      set within $candidate
      break
    }
    if {$within eq {} && $worst <= $offset_limit && $tie_worst <= $tie_limit} {
      set within $candidate
    }
    set score [expr {max($worst / double($offset_limit), $tie_worst / double($tie_limit))}]
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$within ne {}} {
    set best $within
  }
  if {$best eq {}} {
    error "Spare cells: no free sites for $group at ([um $x], [um $y])"
  }
  lassign $best slots ties target_x target_y
  set instances {}
  foreach slot $slots {
    lappend instances [commit $slot]
    dict set spare_names [lindex $slot 0] 1
  }
  set tie_instances {}
  foreach tie $ties {
    lassign $tie slot level loads
    set inst [commit $slot]
    dict set spare_names [lindex $slot 0] 1
    set net [odb::dbNet_create $block [string map {tie {}} [lindex $slot 0]]]
    [$inst findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] connect $net
    foreach load $loads {
      lassign $load name pin
      [[$block findInst $name] findITerm $pin] connect $net
    }
    lappend tie_instances $inst
    incr tie_count
  }
  dict set groups $group [dict create x $target_x y $target_y grid_x $x grid_y $y kind $kind \
    cells $instances ties $tie_instances]
}

foreach point $points {
  place_group {*}$point
}

# FILL
# Moves for room and the edges of the macros and channels can leave rows
# farther from every group than the grid means to. Samples every five rows
# and 20 um along them are measured (Manhattan, around no macro) to the
# nearest group, and a group is added at the farthest sample over 175 um
# until none is left. The margin to the 200 um reach is for the detours
# around the SRAMs.
set fill_limit [expr {175 * $dbu}]
set bin [expr {200 * $dbu}]
set samples {}
dict for {level segments} $row_segments {
  if {$level % 5 != 2} continue
  set bottom [expr {$core_y0 + $level * $row_height}]
  foreach segment $segments {
    lassign $segment start end
    for {set x [expr {$start + 10 * $dbu}]} {$x < $end} {incr x [expr {20 * $dbu}]} {
      if {![blocked $x [expr {$bottom + 1}] {}] && ![blocked $x [expr {$bottom + $row_height - 1}] {}]} {
        lappend samples [list $x [expr {$bottom + $row_height / 2}]]
      }
    }
  }
}

proc nearest_group {x y bins} {
  set nearest inf
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      if {![dict exists $bins [expr {$column + $i}],[expr {$row + $j}]]} continue
      foreach point [dict get $bins [expr {$column + $i}],[expr {$row + $j}]] {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
    }
  }
  return $nearest
}

set filled {}
while {1} {
  set bins [dict create]
  dict for {group record} $groups {
    set x [dict get $record x]
    set y [dict get $record y]
    dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
  }
  set worst 0
  set worst_sample {}
  foreach sample $samples {
    if {$sample in $filled} continue
    set distance [nearest_group {*}$sample $bins]
    if {$distance > $worst} {
      set worst $distance
      set worst_sample $sample
    }
  }
  if {$worst <= $fill_limit} break
  lappend filled $worst_sample
  place_group {*}$worst_sample fill
}

# Every cell but the ones given is locked around the detailed placement and
# then given back its status, so that no other cell moves (flow/eco_lib.tcl,
# which flow/rev2_place.tcl sources first).
proc legalize {moving} {
  set held [eco_lock_placed $moving]
  detailed_placement
  eco_restore_status $held
}

# The slots are legal already. The legalizer confirms them and mends any
# rule of the library that the slots missed.
legalize $spare_names
global_connect

# CLOCK
# The spare flops get a tree of their own, below one new buffer on a net of
# release 1.1's tree. Release 1.1's leaves are nearly all full, and a new
# leaf buffer on one of its parents shifts the latency of every leaf below
# that parent: 128 of them, one for each group, left hold at -0.45 ns. The
# spare tree takes about 0.9 ns from its root and release 1.1's leaves about
# 1.8 ns from the clock port, so the new buffer hangs on the net with room
# nearest the core's centre at the level below the port that
# SPARE_CLOCK_LEVEL gives (the fourth, about 0.75 ns, at ten antennas), and
# spare flops are clocked near the time of their neighbours.
# The new tree's leaves keep four free sinks each, and its cells are
# legalized with every other cell locked.
set port_net [[$block findBTerm clk] getNet]
set level_nets [list $port_net]
for {set level 1} {$level <= $::env(SPARE_CLOCK_LEVEL)} {incr level} {
  set next {}
  foreach net $level_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set level_nets $next
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_net NULL
foreach net $level_nets {
  if {[clock_leaf::sinks $net] >= $clock_leaf::fanout} continue
  set step [clock_leaf::distance [clock_leaf::center [[$net getFirstOutput] getInst]] $centre]
  if {$root_net eq "NULL" || $step < $root_step} {
    set root_net $net
    set root_step $step
  }
}
if {$root_net eq "NULL"} {
  error "Spare cells: no net with room at level $::env(SPARE_CLOCK_LEVEL) of the clock tree"
}
set port_buffer [[$root_net getFirstOutput] getInst]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set spare_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] spare_clock_root]
lassign [$port_buffer getLocation] root_x root_y
$spare_root setLocation $root_x $root_y
$spare_root setPlacementStatus PLACED
[$spare_root findITerm A] connect $root_net
set spare_clock [odb::dbNet_create $block spare_clock]
$spare_clock setSigType CLOCK
[$spare_root findITerm X] connect $spare_clock
set flops 0
dict for {group record} $groups {
  foreach inst [dict get $record cells] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    [$inst findITerm CLK] connect $spare_clock
    incr flops
  }
}
clock_tree_synthesis -clk_nets spare_clock -sink_clustering_size 4 {*}$::env(CTS_TOOL_OPTIONS)
set clock_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set clock_cells [$inst getName] 1
  }
}
if {[dict size $clock_cells]} {
  legalize $clock_cells
}

# OFFSETS AND PROTECTION
set far {}
set worst 0
set worst_cell {}
set cell_count 0
set moved_points 0
set tie_far {}
dict for {group record} $groups {
  foreach tie [dict get $record ties] {
    lassign [centre $tie] tie_x tie_y
    set output [expr {[$tie findITerm L_HI] ne "NULL" ? "L_HI" : "L_LO"}]
    foreach iterm [[[$tie findITerm $output] getNet] getITerms] {
      if {[$iterm getInst] eq $tie} continue
      lassign [centre [$iterm getInst]] x y
      if {abs($x - $tie_x) + abs($y - $tie_y) > $tie_limit} {
        lappend tie_far "[$tie getName] to [[$iterm getInst] getName]"
      }
    }
  }
  if {[dict get $record x] != [dict get $record grid_x] || [dict get $record y] != [dict get $record grid_y]} {
    incr moved_points
  }
  foreach inst [concat [dict get $record cells] [dict get $record ties]] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
      error "Spare cells: [$inst getName] was not placed"
    }
    lassign [centre $inst] x y
    set offset [expr {abs($x - [dict get $record x]) + abs($y - [dict get $record y])}]
    if {$offset > $worst} {
      set worst $offset
      set worst_cell [$inst getName]
    }
    if {$offset > $offset_limit} {
      lappend far "[$inst getName] [um $offset] um"
    }
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    incr cell_count
  }
}
if {[llength $tie_far]} {
  error "Spare cells: [llength $tie_far] tie loads over 20 um from their tie: [lrange $tie_far 0 9]"
}
if {[llength $far]} {
  error "Spare cells: [llength $far] cells over 30 um from their group's point: [lrange $far 0 9]"
}

# SPARE LIST
set file [open $::env(SPARE_LIST) w]
puts $file "# Written by flow/spare_cells.tcl: regions, channels, groups (point and grid point) and spare cells, in um."
dict for {region box} $spare_regions {
  puts $file "region $region [join [lmap value $box {um $value}]]"
}
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  puts $file "channel [um $x0] [um $y0] [um $x1] [um $y1]"
}
dict for {group record} $groups {
  puts $file "group $group [dict get $record kind] [um [dict get $record x]] [um [dict get $record y]]\
    [um [dict get $record grid_x]] [um [dict get $record grid_y]]"
}
dict for {group record} $groups {
  foreach inst [concat [dict get $record cells] [dict get $record ties]] {
    lassign [$inst getLocation] x y
    puts $file "cell [$inst getName] [[$inst getMaster] getName] $group [um $x] [um $y]"
  }
}
close $file

set kinds [dict create]
foreach record [dict values $groups] {
  dict incr kinds [dict get $record kind]
}
puts "Spare cells: [dict size $groups] groups ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]),\
  $cell_count cells with $tie_count tie cells, $flops flops clocked with [dict size $clock_cells] cells added by clock_join,\
  [llength $channels] channels, $moved_points points moved for room, largest offset [um $worst] um ($worst_cell)"
