source flow/scan_cells.tcl

if {![info exists ::env(SCAN_CHAINS_OUT)]} {
  error "Scan stitch: SCAN_CHAINS_OUT names no chain file"
}
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input port and inversions behind a net, through clock gates and buffers.
proc source_port {net} {
  set name [$net getName]
  if {[dict exists $::scan_sources $name]} {
    return [dict get $::scan_sources $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set ::scan_sources $name [list [$bterm getName] 0]
      return [list [$bterm getName] 0]
    }
  }

  set inst [net_driver $net]
  if {$inst eq "NULL"} {
    error "Scan stitch: net $name has no driver"
  }
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    set input CLK
    set inversions 0
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    set input A
    set inversions 0
  } elseif {[regexp {^sg13g2_inv_} $master]} {
    set input A
    set inversions 1
  } else {
    error "Scan stitch: net $name is driven by [$inst getName] ($master), which is no clock gate, buffer or inverter"
  }
  set input_net [[$inst findITerm $input] getNet]
  if {$input_net eq "NULL"} {
    error "Scan stitch: [$inst getName] ($master) has no input"
  }
  lassign [source_port $input_net] port upstream
  set root [list $port [expr {$upstream + $inversions}]]
  dict set ::scan_sources $name $root
  return $root
}

# Serpentine through units in slices of about equal height, from the top down
# or from the bottom up. A unit is {x y flops}.
proc serpentine {units downward} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1, $y_high - $y_low)}]

  # A slice height of sqrt(3 w h / n) balances the crossings against the
  # steps inside each slice.
  set slice [expr {max(3780.0, sqrt(3.0 * $width * $height / [llength $units]))}]
  set slices {}
  foreach unit $units {
    set y [lindex $unit 1]
    set index [expr {int($downward ? ($y_high - $y) / $slice : ($y - $y_low) / $slice)}]
    dict lappend slices $index $unit
  }

  set order {}
  set leftward 0
  foreach index [lsort -integer [dict keys $slices]] {
    set row [lsort -real -index 0 [dict get $slices $index]]
    if {$leftward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set leftward [expr {!$leftward}]
  }
  return $order
}

# Down the west half of a band and back up the east half, so that a chain
# starts and ends near the top edge, where the scan ports are.
proc band_order {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  concat [serpentine [lrange $units 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $units $half end] 0]
}

# Reversals of short stretches that shorten the chain, a 2-opt over a window
# of 16 units. The first and last units stay in place.
proc untangle {units} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set count [llength $units]
  for {set pass 0} {$pass < 4} {incr pass} {
    set reversals 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set next [expr {$i + 1}]
      for {set j [expr {$i + 2}]} {$j < min($i + 16, $count - 1)} {incr j} {
        set after [expr {$j + 1}]
        set gain [expr {
          abs([lindex $xs $i] - [lindex $xs $next]) + abs([lindex $ys $i] - [lindex $ys $next]) +
          abs([lindex $xs $j] - [lindex $xs $after]) + abs([lindex $ys $j] - [lindex $ys $after]) -
          abs([lindex $xs $i] - [lindex $xs $j]) - abs([lindex $ys $i] - [lindex $ys $j]) -
          abs([lindex $xs $next] - [lindex $xs $after]) - abs([lindex $ys $next] - [lindex $ys $after])}]
        if {$gain > 0} {
          set units [lreplace $units $next $j {*}[lreverse [lrange $units $next $j]]]
          set xs [lreplace $xs $next $j {*}[lreverse [lrange $xs $next $j]]]
          set ys [lreplace $ys $next $j {*}[lreverse [lrange $ys $next $j]]]
          incr reversals
        }
      }
    }
    if {$reversals == 0} break
  }
  return $units
}

proc verilog_name {inst} {
  string map {\\ {}} [$inst getName]
}

# SCAN FLOPS AND THEIR CLOCKS
set ::scan_sources [dict create]
set scan_masters [dict values $scan_equivalent]
set flops {}
set domain [dict create]
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_equivalent $master]} {
    lappend unswapped [$inst getName]
    continue
  }
  if {$master ni $scan_masters} continue

  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "Scan stitch: [$inst getName] has no clock"
  }
  lassign [source_port $clock_net] clock inversions
  if {$clock ni {clk hclk}} {
    error "Scan stitch: [$inst getName] is clocked from $clock, not from clk or hclk"
  }
  if {$inversions % 2} {
    error "Scan stitch: [$inst getName] is clocked on the falling edge of $clock"
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL"} {
    error "Scan stitch: SCE of [$inst getName] is not connected"
  }
  lassign [source_port $enable] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    error "Scan stitch: SCE of [$inst getName] does not follow scan_en"
  }
  lappend flops $inst
  dict set domain [$inst getName] $clock
}
if {[llength $unswapped] > 0} {
  error "Scan stitch: [llength $unswapped] flops have no scan master, such as [lindex $unswapped 0]"
}
if {[llength $flops] == 0} {
  error "Scan stitch: no scan flops"
}

# A flop has a reset unless its RESET_B is tied high, through buffers and
# inverters at most.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_tie(lo|hi)$} $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# SYNCHRONIZER PAIRS
# A first stage must never end a chain, so each one moves as a unit with its
# own second stage, the flop whose D its Q drives.
set first_stage_pattern {*sync.meta*}
set second_stage [dict create]
foreach inst $flops {
  if {![string match $first_stage_pattern [$inst getName]]} continue
  set followers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] getName] in $scan_masters} {
      lappend followers $load
    }
  }
  if {[llength $followers] != 1} {
    error "Scan stitch: first stage [$inst getName] drives [llength $followers] flops, not exactly one"
  }
  set follower [lindex $followers 0]
  if {[dict get $domain [$inst getName]] ne [dict get $domain [$follower getName]]} {
    error "Scan stitch: [$inst getName] and [$follower getName] are on different clocks"
  }
  dict set second_stage [$inst getName] $follower
}
set second_names [lmap inst [dict values $second_stage] {$inst getName}]

set units [dict create clk {} hclk {}]
foreach inst $flops {
  set name [$inst getName]
  if {$name in $second_names} continue
  lassign [$inst getLocation] x y
  set members [list $inst]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  dict lappend units [dict get $domain $name] [list $x $y $members]
}

# CHAIN ORDER
# clk flops fill 15 upright bands of equal count, hclk flops the last chain.
set clk_chains 15
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$scan_ports != $clk_chains + 1} {
  error "Scan stitch: $scan_ports scan_in ports for [expr {$clk_chains + 1}] chains"
}
set clk_units [lsort -real -index 0 [dict get $units clk]]
set clk_count 0
foreach unit $clk_units {
  incr clk_count [llength [lindex $unit 2]]
}
set bands [dict create]
set placed 0
foreach unit $clk_units {
  set band [expr {min($clk_chains - 1, $placed * $clk_chains / $clk_count)}]
  dict lappend bands $band $unit
  incr placed [llength [lindex $unit 2]]
}

set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  if {![dict exists $bands $chain]} {
    error "Scan stitch: chain $chain has no flops"
  }
  lappend chains [list clk [untangle [band_order [dict get $bands $chain]]]]
}
if {[llength [dict get $units hclk]] == 0} {
  error "Scan stitch: no flops on hclk"
}
lappend chains [list hclk [untangle [band_order [dict get $units hclk]]]]

# STITCHING
set dbu [$block getDbUnitsPerMicron]
set removed 0
set chain_flops {}
set chain_wire {}
set chain 0
foreach entry $chains {
  lassign $entry clock order
  set members {}
  foreach unit $order {
    lappend members {*}[lindex $unit 2]
  }

  # CHAIN END
  # scan_out follows the last flop in functional mode too, so the flop
  # nearest the end of the chain that has a reset, and is not part of a
  # synchronizer, moves to the end. The output is then known after reset.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    set name [$inst getName]
    if {[has_reset $inst] && ![dict exists $second_stage $name] && $name ni $second_names} break
  }
  if {$index < 0} {
    error "Scan stitch: chain $chain has no flop with a reset to end on"
  }
  set members [concat [lreplace $members $index $index] [list $inst]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "Scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach iterm [$previous getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      error "Scan stitch: scan_in\[$chain\] already drives [[$iterm getInst] getName]"
    }
  }

  lassign [$scan_in getFirstPinLocation] pin_found last_x last_y
  set wire 0
  set port_wire 0
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      error "Scan stitch: Q of [$inst getName] is not connected"
    }
    lassign [$inst getLocation] x y
    set step [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$inst eq [lindex $members 0]} {
      set port_wire $step
    } else {
      set wire [expr {$wire + $step}]
    }
    set last_x $x
    set last_y $y
  }
  lassign [$scan_out getFirstPinLocation] pin_found x y
  set port_wire [expr {$port_wire + abs($x - $last_x) + abs($y - $last_y)}]

  # The RTL ties scan_out low, through a tie cell and, after the placer's
  # repairs, buffers and inverters. Each cell on that path goes as long as it
  # drives nothing else.
  set net [$scan_out getNet]
  if {$net ne "NULL"} {
    set path {}
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        error "Scan stitch: scan_out\[$chain\] is not tied"
      }
      set master [[$driver getMaster] getName]
      lappend path $driver
      if {[regexp {^sg13g2_tie(lo|hi)$} $master]} break
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        error "Scan stitch: scan_out\[$chain\] is driven through [$driver getName] ($master), not from a tie cell"
      }
      set net [[$driver findITerm A] getNet]
    }

    $scan_out disconnect
    foreach driver $path {
      set output [output_net $driver]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} break
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
      incr removed
    }
  }
  $scan_out connect $previous

  lappend chain_flops $members
  lappend chain_wire [list [expr {double($wire) / $dbu}] [expr {double($port_wire) / $dbu}]]
  incr chain
}

# CONSISTENCY
set seen [dict create]
set chain 0
foreach entry $chains members $chain_flops {
  set clock [lindex $entry 0]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members next [lrange $members 1 end] {
    set name [$inst getName]
    if {[dict exists $second_stage $name] && ($next eq "" || [dict get $second_stage $name] ne $next)} {
      error "Scan stitch: first stage $name in chain $chain is not followed by its second stage"
    }
    if {[dict exists $seen $name]} {
      error "Scan stitch: $name is in chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    if {[dict get $domain $name] ne $clock} {
      error "Scan stitch: $name on [dict get $domain $name] is in chain $chain on $clock"
    }
    if {[[$inst findITerm SCD] getNet] ne $previous} {
      error "Scan stitch: SCD of $name is not on the previous Q in chain $chain"
    }
    set previous [[$inst findITerm Q] getNet]
  }
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $previous} {
    error "Scan stitch: scan_out\[$chain\] is not on the last Q of chain $chain"
  }
  if {![has_reset [lindex $members end]]} {
    error "Scan stitch: chain $chain ends on [[lindex $members end] getName], which has no reset"
  }
  incr chain
}
if {[dict size $seen] != [llength $flops]} {
  error "Scan stitch: [dict size $seen] flops in chains, [llength $flops] scan flops"
}

# CHAIN FILE AND SUMMARY
set chain_file [open $::env(SCAN_CHAINS_OUT) w]
puts $chain_file "# Written by flow/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out."
puts "Scan chains: [llength $chains] chains, [llength $flops] flops, $removed cells of the tied scan outputs removed"
set chain 0
foreach entry $chains members $chain_flops wires $chain_wire {
  set clock [lindex $entry 0]
  lassign $wires wire port_wire
  puts $chain_file "chain $chain $clock [llength $members]"
  foreach inst $members {
    puts $chain_file [verilog_name $inst]
  }
  puts [format "  chain %2d  %-4s  %5d flops  %6.0f um between flops  %5.0f um to the ports  last %s" \
    $chain $clock [llength $members] $wire $port_wire [verilog_name [lindex $members end]]]
  incr chain
}
close $chain_file
