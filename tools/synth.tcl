set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first Liberty sets the units.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Scan flops go in after the floorplan, latches and tri-states are not wanted,
# and the delay cells are left to hold repair in the layout.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_antennanp sg13g2_dfrbp_2}

# REGISTERS
# Registers keep the names and polarity of the RTL, so that sign-off can match
# them, even where two hold the same value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -stages [file join [file dirname $::env(NETLIST)] stages]
report_results
report_cell_usage -flat

write_netlist -flat $::env(NETLIST)
write_cell_counts -netlist $::env(NETLIST) -top $::env(DESIGN_TOP) $::env(CELL_COUNTS)
