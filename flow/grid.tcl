source flow/load.tcl

# SUPPLY NETS
# Both SRAM supplies, periphery and array, are on the core's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Vertical TopMetal1 straps carry the block's supply pins and feed the Metal1
# rails through via stacks. Metal5 is also the top signal layer, so its straps
# over the rows stay sparse. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) -pitch $::env(GRID_STRAP_PITCH) \
  -offset [expr {$::env(GRID_STRAP_PITCH) / 4}]

# Metal5 straps run along the rows. A strap over a rail, or too near the Metal5
# pads of the rail's via stacks, cuts the rail off from TopMetal1. So each strap
# lies in the middle of a row, and 1.4 um is the widest that keeps its spacing
# to the pads on both sides. The offset gives the strap's centre line.
set row_height 3.78
set width $::env(GRID_METAL5_WIDTH)
set rows $::env(GRID_METAL5_PITCH_ROWS)
add_pdn_stripe -grid core -layer Metal5 -width $width -pitch [expr {$rows * $row_height}] \
  -offset [expr {($rows / 4 + 0.5) * $row_height}] -spacing [expr {$rows / 2 * $row_height - $width}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Dense Metal5 straps cross every Metal4 supply pin of the SRAMs, periphery
# pins near the pin edge and array pins beyond, and tie them to TopMetal1.
define_pdn_grid -name srams -macro -cells $::env(SRAM_CELLS) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $::env(GRID_SRAM_STRAP_WIDTH) \
  -pitch $::env(GRID_SRAM_STRAP_PITCH) -offset [expr {$::env(GRID_SRAM_STRAP_PITCH) / 4}]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DB_OUT)
