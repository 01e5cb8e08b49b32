source flow/load.tcl
source flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop is rebuilt on its scan master with the same name and connections,
# because the scan master has two pins more. SCE joins scan_en at once. SCD is
# tied to the flop's own Q until the chains are stitched by location after
# global placement, so the pin is loaded as a chain loads it.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_equivalent $master_name]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [[$scan_flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  incr swapped
}
puts "Scan flops: $swapped swapped"

write_db $::env(DB_OUT)
