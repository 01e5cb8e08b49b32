# The layout is read from the DEF with the kit's LEFs, so the cut layers keep
# the LEF's resistance. setRC.tcl is not sourced: its 2 ohm vias are the
# placer's estimate, not the extraction's.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# PARASITICS
# One nominal extraction, which the make rules scale for each corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
