# CLOCK ROOT
# clk enters at the middle of the north edge, and its tree is built from a
# buffer at the core's centre, so that the trunk from the port is one wire and
# every branch starts from the same point. The buffer is kept by the builder.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set port_net [[$block findBTerm clk] getNet]
set root [insert_buffer -buffer_cell $::env(CTS_ROOT_CELL) -net [$port_net getName] \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root
puts "clock root [get_full_name $root] at ($root_x, $root_y) um"
