# CLOCKS
# The tester drives both clocks at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# test_mode takes the flops' resets straight from rst_n and holds the SRAMs
# idle, so no macro is written while the chains shift or capture. scan_en is a
# tester input like the scan data, so both the shift paths and the capture
# after the last shift are timed at the tester's period.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {dm_sample[*] dm_valid}]

# TESTER BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Chains 0 to 14 run on clk and chain 15 on hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

# clk ports, 40% of the period each way
set clk_inputs [get_ports [concat {ch_sample[*] ch_valid ch_epoch} $clk_scan_in]]
set clk_outputs [get_ports [concat {dm_sample[*] dm_valid bist_done bist_fail} $clk_scan_out]]
set_input_delay {*}$clk_outside -max 16.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 16.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# scan_en also reaches the 85 hclk flops. The tester pulses both clocks at the
# same point of its cycle, so the budget against clk holds at them too.
set_input_delay {*}$clk_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]

# hclk ports, 40% of the period each way
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set hclk_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$hclk_outside -max 16.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 16.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# ASYNCHRONOUS INPUTS
# rst_n reaches every clk flop's reset through the test bypass and is held
# inactive while the chains shift. It is bounded to one compute period like in
# functional mode, and has no hold check because it has no clock.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_start is a level from outside, taken by a two-flop synchronizer on clk.
# Bounded to one compute period, and no hold check because it has no clock.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# CLOCK CROSSINGS
# No chain crosses between clk and hclk, but the tester pulses both clocks at
# the same point of its cycle, capture included, so the bridge's paths between
# registers are same-edge paths here, not asynchronous ones. They keep the
# functional bound of one compute period for setup and take the normal hold
# check. They start at registers only, because scan_en's path to the hclk
# flops is a tester port path, timed by its budget against clk.
set clk_registers [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]
set_max_delay 6.45 -ignore_clock_latency -from $hclk_registers -to [get_clocks clk]
set_max_delay 6.45 -ignore_clock_latency -from $clk_registers -to [get_clocks hclk]
