# Combining core

The combining core aligns, derotates and sums the antenna streams of a
deep-space carrier-arraying receiver, and tracks each antenna's carrier phase
and the common Doppler with a Kalman filter. It sits between the channelizer
(west edge) and the telemetry demodulator (east edge), with an AHB-Lite slave,
memory test and scan on the north edge. It is one flat level in IHP SG13G2,
with the compute clock `clk` at 155 MHz and the fabric clock `hclk` at 50 MHz.
Trial synthesis set `ANTENNAS` to 10 (106,538 cells, five two-port delay SRAMs
and one single-port covariance SRAM).

<img src="runs/placed.png" width="480" alt="placed layout, ten lanes">

The design is **not signed off**. CI takes it through detailed placement, and
the clock tree, global route and detailed route stages have run outside CI
(`make route`); GDS, the scan chains and the full sign-off run are still to
come. Every open item is listed in
`signoff/pending`.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 1 sample per cycle | 47,222 outputs in 47,222 cycles | bench `workload` | 655d5dc |
| input-to-output latency beyond the delay | at most 11 cycles, equal on every lane | 11, spread 0 | bench `workload` | 655d5dc |
| dump to NCO load | exactly 8,192 cycles | 8,192 (minimum and maximum over every update and lane) | bench `workload` | 655d5dc |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule) | `model.filter.worst_case(10)` | 0c5b086 |
| synthesized cells | planned about 110,000 | 106,538 | run 07 | 22067fd |
| utilization at the floorplan | 56% of a 3:2 core | 56%, core 2,489.28 x 1,659.42 um | run 07 | 22067fd |
| placed setup slack, slow corner, scan flops in | no worse than -0.32 ns | -0.038 ns | run 07 | 22067fd |
| setup after the clock tree, slow corner, wires from global route | no negative slack | -0.013 ns; hold +0.140 ns slow, +0.065 ns fast; 3 overflowing edges | run 10 | 1c3213c |
| setup and hold on the routed block, flow's own extraction | no negative slack | setup +0.362 ns slow; hold +0.331 ns slow, +0.122 ns fast; 0 router violations | run 13 | a84dcae |
| setup and hold at sign-off, every corner and mode | no negative slack | not run | | |
| mutants caught by the bench | at least 26 of 30 and 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` | 655d5dc |
| static IR drop | within 3% per rail | not run | | |
| DRC and LVS | clean | not run | | |
| equivalence of the placed netlist to the RTL | proved | equivalent | `make equiv` | 5db9689 |

Bench figures come from `signoff run signoff/combining_core.toml --only
lock,design,bench`; placement figures from the run records in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `combining_core` |
| `model/` | bit-exact Python reference model and the bench's vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches (`tests/unit/`) and generated inputs (`tests/cases/`) |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | floorplan, pins, scan swap, power grid, placement and check scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The project needs the machine's EDA tools, the IHP SG13G2 kit in `$PDK_ROOT`,
and the sign-off command `signoff`, which is the project's sign-off. The tools
and their versions are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs the sign-off checks on the sources and the testbench, the flow at full
size to detailed placement, the floorplan and layout checks, the early sign-off
run on the placed layout and the equivalence check of the placed netlist. `make
detail` runs the flow alone; each stage is redone only when the content of its
inputs changes.
