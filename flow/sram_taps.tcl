# SRAM CLOCK TAPS
# The SRAMs' read access takes most of the cycle, so each SRAM clock pin is
# moved up its branch of the tree by SRAM_TAP_LEVELS buffers, and the access
# starts that much before the registers that capture it. A net keeps the
# fanout limit of 8, and a clock gate ends the walk. Buffers left without a
# load are removed.
set block [ord::get_db_block]

proc clock_buffer_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [[$inst findITerm A] getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set moved 0
set removed 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    for {set level 0} {$level < $::env(SRAM_TAP_LEVELS)} {incr level} {
      set upper [clock_buffer_input $net]
      if {$upper eq "NULL" || [load_count $upper] >= 8} break
      $iterm disconnect
      $iterm connect $upper
      incr moved

      # UNLOADED BUFFERS
      while {[load_count $net] == 0} {
        set buffer [[$net getFirstOutput] getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
      }
      set net $upper
    }
    puts "[$inst getName]/[[$iterm getMTerm] getName] taps [$net getName]"
  }
}
puts "SRAM clock taps: $moved levels up, $removed buffers removed"
