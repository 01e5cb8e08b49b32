# TRIAL METAL-ONLY CHANGE
# On a copy of the rev2 layout, the change that the integration notes
# describe is made once with the cells of one spare group, SPARE_GROUP:
#  - its two inverters, as a buffer pair, are spliced into a functional net
#    next to the group, between the net and one of its loads;
#  - the D input of its first flop leaves its tie net and joins that
#    functional net.
# No cell is added, moved or resized. Only the changed nets are routed again,
# so the base layers stay as they were. The net is one with at least
# TRIAL_SLACK ns of setup slack, of a release cell within TRIAL_REACH um of the
# group, so that the change keeps timing.
set ::clock_tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group $::env(SPARE_GROUP)
file mkdir $::env(REPORTS_DIR)
source flow/eco_lib.tcl
set ::eco_stage "Trial"
proc spare {kind} {
  set inst [$::block findInst "${::group}_$kind"]
  if {$inst eq "NULL"} {
    eco_fail "no ${::group}_$kind"
  }
  return $inst
}
set inv_a [spare inv_0]
set inv_b [spare inv_1]
set flop [spare dff_0]
lassign [$inv_a getLocation] group_x group_y

# THE FUNCTIONAL NET
# The nearest release cell whose output drives one or more loads with slack
# to spare; its first load by name is the one that the pair will drive.
estimate_parasitics -placement
set reach [expr {$::env(TRIAL_REACH) * $dbu}]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
  if {$distance > $reach} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [lsort [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : [continue]}
    }]]
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
    if {[lsearch -glob $loads spare_*] >= 0 || [string match *CLK [lindex $loads 0]]} continue
    set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack < $::env(TRIAL_SLACK)} continue
    lappend candidates [list $distance $name [$net getName] [lindex $loads 0] $slack]
  }
}
if {[llength $candidates] == 0} {
  eco_fail "no net with $::env(TRIAL_SLACK) ns of slack within $::env(TRIAL_REACH) um of $group"
}
lassign [lindex [lsort -index 1 [lsort -real -index 0 $candidates]] 0] distance driver net_name load slack
set net [$block findNet $net_name]
set load_iterm [$block findITerm $load]
puts [format "Trial: net %s of %s, %.1f um from %s, slack %.3f ns, load %s" $net_name $driver \
  [expr {$distance / double($dbu)}] $group $slack $load]

# THE CHANGE
# Each spare input leaves its tie net; the tie cell keeps its other loads.
set changed [dict create $net_name 1]
proc rewire {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}
set middle [odb::dbNet_create $block "${group}_trial_pair"]
set out [odb::dbNet_create $block "${group}_trial_out"]
rewire [$inv_a findITerm A] $net
rewire [$inv_a findITerm Y] $middle
rewire [$inv_b findITerm A] $middle
rewire [$inv_b findITerm Y] $out
rewire $load_iterm $out
rewire [$flop findITerm D] $net
dict set changed [$middle getName] 1
dict set changed [$out getName] 1
puts "Trial: $load now on ${group}_inv_0 and ${group}_inv_1; ${group}_dff_0/D on $net_name"

# ROUTE OF THE CHANGED NETS ALONE
eco_route_nets [lmap name [dict keys $changed] {$block findNet $name}] -drc $::env(REPORTS_DIR)/trial_drc.rpt
set violations [eco_drc_violations $::env(REPORTS_DIR)/trial_drc.rpt]
puts "Trial: [dict size $changed] nets routed again: [lsort [dict keys $changed]], router DRC violations $violations"
eco_write_outputs
if {$violations > 0} {
  eco_fail "$violations router DRC violations"
}
