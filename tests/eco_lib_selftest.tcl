# Self-test of the report readers of flow/eco_lib.tcl, in plain tclsh: each
# must count the cases in tests/cases/eco_lib, and a report that is missing
# must stop the stage (exit 1 with its message), never read as zero.
# Usage: tclsh tests/eco_lib_selftest.tcl SCRATCH_DIR
set scratch [lindex $argv 0]
file mkdir $scratch
source flow/eco_lib.tcl
set ::eco_stage "Self-test"
set misses 0
proc expect {name got want} {
  if {$got ne $want} {
    puts "SELF-TEST MISS: $name gave '$got', not '$want'"
    incr ::misses
  } else {
    puts "$name: $got"
  }
}

expect "violations in drc_two.rpt" [eco_drc_violations tests/cases/eco_lib/drc_two.rpt] 2
set empty [file join $scratch empty.rpt]
close [open $empty w]
expect "violations in an empty report" [eco_drc_violations $empty] 0
expect "changed nets with broken antennas" \
  [eco_antenna_nets tests/cases/eco_lib/antennas.txt [dict create changed_net_a 1 changed_net_b 1]] changed_net_a

# A missing report ends the stage in a child shell.
foreach {name call} {
  "missing DRC report" {eco_drc_violations no_such_file.rpt}
  "missing antenna report" {eco_antenna_nets no_such_file.txt {}}
} {
  set script [file join $scratch child.tcl]
  set file [open $script w]
  puts $file "source flow/eco_lib.tcl\nset ::eco_stage Child\n$call\nputs read\nexit 0"
  close $file
  set status [catch {exec tclsh $script} output]
  if {$status == 0 || ![string match "Child failed: no * report no_such_file*" $output]} {
    puts "SELF-TEST MISS: $name: '$output'"
    incr misses
  } else {
    puts "$name: failed as it must: $output"
  }
}

if {$misses} {
  puts "ECO procedures' self-test: $misses misses"
  exit 1
}
puts "ECO procedures' self-test: passed"
