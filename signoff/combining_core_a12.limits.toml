kind = "block"
kit = "ihp-sg13g2"
cells = 220000                 # ceiling: twice the planned 110,000 cells at 12 antennas

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# CLOCKS
[timing]
max_delay_ns = 6.45            # no crossing or asynchronous input bound beyond one compute period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.45               # compute clock, 155 MHz
uncertainty_ns = [0.05, 0.1935]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0               # fabric clock, 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz, on every clock
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["ch_*"]                # west edge, channelizer abuts
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["dm_*"]                # east edge, demodulator across a channel
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["dm_*"]
load_ff = 30.0

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]               # north edge, AHB-Lite
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["func"]               # other compute-clock ports (BIST status, scan outputs)
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]              # tester budget on every port during shift
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT AND FIXED LATENCIES
[[goal]]
figure = "throughput_samples_per_cycle"
value = "bench_output_samples / bench_window_cycles"
min = 1.0

[[goal]]
figure = "bench_latency_max_cycles"
max = 11

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_update_latency_min_cycles"
min = 8192

[[goal]]
figure = "bench_update_latency_max_cycles"
max = 8192

# Outline fixed at the derivative's RTL freeze: a 3:2 die of 2,715.93 x
# 1,810.62 um around the frozen 2,681.76 x 1,787.94 um core at 56% starting
# utilization.
[[goal]]
figure = "die_area_um2"
min = 4917300
max = 4917700
