# LIBRARIES AND DESIGN
if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {![info exists ::env(DB_IN)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# TIMING
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
