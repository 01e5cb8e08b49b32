# SCAN ENABLE TREE
# Timing repair runs under the functional case analysis, where scan_en is a
# constant, so it can merge the buffers of the scan_en tree past the fanout
# limit of 8. Where SCAN_ENABLE_REPAIR is set, the tree is repaired again with
# scan_en free, as it switches in the shift mode. Every other net and cell is
# held for that repair, which would otherwise also rebuffer the reset and SRAM
# input nets that timing repair has just sized, at a cost in setup slack.
if {$::env(SCAN_ENABLE_REPAIR)} {
  set block [ord::get_db_block]

  # Tree nets and buffers, from the port through buffers and inverters
  set tree_nets {}
  set tree_insts {}
  set front [list [[$block findBTerm scan_en] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    dict set tree_nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
      dict set tree_insts $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }

  # Held objects
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $tree_nets $net] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {[dict exists $tree_insts $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
  puts "Scan enable tree: [dict size $tree_nets] nets, [dict size $tree_insts] buffers and inverters"

  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
}
