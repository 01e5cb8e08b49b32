# CLOCKS
create_clock -name clk -period 6.45 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.1935 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode keeps the reset synchronizer, the SRAM enables and the
# flops' functional inputs in use, and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {dm_sample[*] dm_valid}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# West edge, channelizer
set west_inputs [get_ports {ch_sample[*] ch_valid ch_epoch}]
set_input_delay {*}$clk_outside -max 2.6 $west_inputs
set_input_delay {*}$clk_outside -min 0.0 $west_inputs

# East edge, demodulator
set east_outputs [get_ports {dm_sample[*] dm_valid}]
set_output_delay {*}$clk_outside -max 3.2 $east_outputs
set_output_delay {*}$clk_outside -min 0.0 $east_outputs

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Memory test status and scan ports, half a period each
# Chains 0 to 14 run on clk and chain 15 on hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

set clk_inputs [get_ports $clk_scan_in]
set clk_outputs [get_ports [concat bist_done bist_fail $clk_scan_out]]
set_input_delay {*}$clk_outside -max 3.225 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 3.225 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

set_input_delay {*}$hclk_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS INPUTS
# rst_n asserts at any time and is released through the two-flop reset
# synchronizer, so it is bounded to one compute period and has no hold check.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# bist_start is a level from outside, taken by a two-flop synchronizer on clk.
# Bounded to one compute period, and no hold check because it has no clock.
set_max_delay 6.45 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# CLOCK CROSSINGS
# The AHB bridge passes request and acknowledge through two-flop synchronizers,
# and its address, data and read data are held stable from request to
# acknowledge. Each crossing path is bounded to one compute period, so the held
# fields settle before the synchronized strobe that samples them, and gets no
# hold check between the asynchronous clocks.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
