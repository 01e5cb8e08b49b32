# CLOCK AT THE ECO'S FLOPS
# Reads one routed database, extracts it as the route stages do, and reports
# the clock slew and insertion delay at the CLK pin of each flop named in
# FLOPS, slow corner, with the same figures over every flop of the block for
# comparison. SRAM clock pins and clock gates are left out of the block's
# figures. With FLOPS_OUT, the names of the flops found are written there.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
extract_parasitics {*}$::env(EXTRACT_TOOL_OPTIONS) -ext_model_file $::env(RCX_RULES)

set names {}
set file [open $::env(FLOPS)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
close $file

proc clock_figures {pin} {
  list [expr {1000.0 * [get_property $pin slew_max]}] [expr {1000.0 * [get_property $pin arrival_max_rise]}]
}

proc summary {label rows} {
  set slews [lsort -real [lmap row $rows {lindex $row 1}]]
  set delays [lsort -real [lmap row $rows {lindex $row 2}]]
  set count [llength $rows]
  if {$count == 0} {
    error "$label: no flops"
  }
  set total 0.0
  foreach slew $slews {
    set total [expr {$total + $slew}]
  }
  set mean [expr {$total / $count}]
  format "%s: %d flops, clock slew worst %.1f ps, mean %.1f ps, median %.1f ps; insertion delay %.1f to %.1f ps" \
    $label $count [lindex $slews end] $mean [lindex $slews [expr {$count / 2}]] [lindex $delays 0] [lindex $delays end]
}

set out [open $::env(REPORT) w]
set listed {}
foreach name $names {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "flop $name is not in the layout"
  }
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set pin [get_pins "$name/CLK"]
  lassign [clock_figures $pin] slew delay
  lappend listed [list $name $slew $delay]
}
if {[info exists ::env(FLOPS_OUT)]} {
  set file [open $::env(FLOPS_OUT) w]
  foreach row $listed {
    puts $file [lindex $row 0]
  }
  close $file
}
set block_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  lassign [clock_figures [get_pins "$name/CLK"]] slew delay
  lappend block_rows [list $name $slew $delay]
}
if {[llength $names] == 0} {
  puts $out "listed: none named"
} else {
  puts $out [summary "listed" $listed]
}
puts $out [summary "block" $block_rows]
foreach row [lsort -real -decreasing -index 1 $listed] {
  puts $out [format "%-60s slew %6.1f ps  insertion %7.1f ps" {*}$row]
}
puts $out "Block flops with the latest clock:"
foreach row [lrange [lsort -real -decreasing -index 2 $block_rows] 0 9] {
  puts $out [format "%-60s slew %6.1f ps  insertion %7.1f ps" {*}$row]
}
puts $out "Block flops with the most clock slew:"
foreach row [lrange [lsort -real -decreasing -index 1 $block_rows] 0 9] {
  puts $out [format "%-60s slew %6.1f ps  insertion %7.1f ps" {*}$row]
}
close $out
