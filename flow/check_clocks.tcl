set corner $::env(CORNER)
set limits [dict create flops $::env(MAX_SKEW) SRAMs $::env(MAX_SRAM_SKEW)]
set libraries [dict get {slow LIB_FILES fast FAST_LIB_FILES} $corner]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

# LIBRARIES AND DESIGN
if {[file extension $::env(DB_IN)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DB_IN)
} else {
  read_db $::env(DB_IN)
}
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_propagated_clock [all_clocks]

# The SDC's derates would stretch every arrival by 5%, so they are removed to
# read the tree's own delays.
unset_timing_derate

# PARASITICS
# The SPEF round trip hands the extracted wires to the timer in any tool that
# takes OpenROAD's commands. A database without routed wires cannot be
# extracted, so it falls back to the placement estimate and fails.
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0 && ![catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  write_spef $::env(SPEF_OUT)
  read_spef $::env(SPEF_OUT)
  set wires "extracted from $wired routed nets"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement, the database has $wired routed nets"
  fail "no extracted parasitics ($wires)"
}

# CLOCK NETWORK
# Registers and SRAMs end the clock, and every other cell passes it on. The
# walk counts the buffers and inverters, names the other cells (clock gates)
# and finds the largest fanout of each clock.
set sink_masters {}
foreach cell [all_registers -cells] {
  dict set sink_masters [get_property $cell ref_name] 1
}

proc master_kind {master} {
  global kinds sink_masters
  if {![info exists kinds($master)]} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {[dict exists $sink_masters $master] || ($cell ne "" && [get_property $cell is_memory])} {
      set kinds($master) sink
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kinds($master) buffer
    } else {
      set kinds($master) other
    }
  }
  return $kinds($master)
}

proc walk_tree {port} {
  set counts {buffer 0 other 0 fanout 0 masters {}}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    dict set counts fanout [expr {max([dict get $counts fanout], [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [master_kind $master]
      if {$kind eq "sink" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      dict incr counts $kind
      if {$kind eq "other"} {
        dict set counts masters [lsort -unique [concat [dict get $counts masters] $master]]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $counts
}

# ARRIVALS
# The arrival of the rising edge at each pin, less the edge's own time, is
# the pin's insertion delay.
proc arrivals {pins rise} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      lappend found [list [expr {$arrival - $rise}] [get_full_name $pin]]
    }
  }
  lsort -real -index 0 $found
}

proc mean {found} {
  expr {[tcl::mathop::+ {*}[lmap item $found {lindex $item 0}]] / [llength $found]}
}

proc summary {group found} {
  set first [lindex $found 0]
  set last [lindex $found end]
  format "  %-6s %6d %7.3f %7.3f %7.3f %7.3f  %s\n%48s  %s" $group [llength $found] [lindex $first 0] [mean $found] \
    [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] "" [lindex $last 1]
}

set sram_clock_pins {}
foreach cell [get_cells *] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sram_clock_pins $pin
      }
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "corner $corner, parasitics $wires, derates removed, times in ns"
foreach clock {clk hclk} {
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set flop_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
      lappend flop_pins $pin
    }
  }
  set flops [arrivals $flop_pins $rise]
  set sram_pins [lmap pin $sram_clock_pins {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {set pin} else continue
  }]
  set srams [arrivals $sram_pins $rise]
  set unreached [expr {[llength $flop_pins] + [llength $sram_pins] - [llength $flops] - [llength $srams]}]
  if {$unreached} {
    fail "$unreached clock pins of $clock have no arrival"
  }
  set falling [llength [all_registers -fall_clock $clock -clock_pins]]
  set tree [walk_tree $clock]

  set others "[dict get $tree other] other cells"
  if {[dict get $tree other]} {
    append others " ([join [dict get $tree masters] {, }])"
  }
  puts $report "\nclock $clock: [dict get $tree buffer] buffers and inverters, $others,\
    largest fanout [dict get $tree fanout], $falling falling-edge registers"
  puts $report [format "  %-6s %6s %7s %7s %7s %7s  %s" group sinks min mean max skew "earliest and latest pin"]
  if {![llength $flops]} {
    fail "$clock reaches no register"
  } else {
    puts $report [summary flops $flops]
  }
  if {[llength $srams]} {
    puts $report [summary SRAMs $srams]
    puts $report [summary all [lsort -real -index 0 [concat $flops $srams]]]
    if {[llength $flops]} {
      puts $report [format "  SRAM pins lead the flops' mean by %.3f ns" [expr {[mean $flops] - [mean $srams]}]]
    }
  }

  # LIMITS
  # The SRAM pins are tapped early on purpose, so the flops and the SRAM pins
  # have a limit each, and none holds for the two together.
  foreach {group found} [list flops $flops SRAMs $srams] {
    if {[llength $found] < 2} continue
    set skew [expr {[lindex $found end 0] - [lindex $found 0 0]}]
    if {$skew > [dict get $limits $group]} {
      fail [format "%s %s skew %.3f ns above %.3f ns" $clock $group $skew [dict get $limits $group]]
    }
  }

  # Liberty's fanout limit of 8 binds the tree's nets, so a clock net with
  # more than 50 pins is one that no tree has split.
  if {[dict get $tree fanout] > 50} {
    fail "$clock has no tree: one clock net drives [dict get $tree fanout] pins"
  }
}

puts $report ""
foreach text $failures {
  puts $report "FAIL  $text"
}
puts $report [expr {[llength $failures] ? "FAIL: [llength $failures] clock checks failed"
  : "PASS: skew within [dict get $limits flops] ns at the flops and [dict get $limits SRAMs] ns at the SRAMs"}]
close $report
if {[llength $failures]} {
  exit 1
}
