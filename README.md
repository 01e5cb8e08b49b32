# Combining core

The combining core aligns, derotates and sums the antenna streams of a
deep-space carrier-arraying receiver, and tracks each antenna's carrier phase
and the common Doppler with a Kalman filter. It sits between the channelizer
(west edge) and the telemetry demodulator (east edge), with an AHB-Lite slave,
memory test and scan on the north edge. It is one flat level in IHP SG13G2,
with the compute clock `clk` at 155 MHz and the fabric clock `hclk` at 50 MHz.
`ANTENNAS` is 10 (five two-port delay SRAMs and one single-port covariance
SRAM). The requirement plans 12, but trial synthesis gave 123,315 cells at 12
against the estimated 110,000 and 106,538 at 10, and the sizing rule, which
takes the count nearest the estimate, set 10. A site with 12 antennas needs
the block built with the parameter at 12 (seven SRAMs).

<img src="runs/routed.png" width="480" alt="routed layout, ten lanes">

The whole sign-off run of the routed block, both modes at the slow, typical
and fast corners, ended with **SIGNOFF PASS** (run 19 in
`runs/10_signoff.rst`, commit 4f32795, from a clean checkout by `make
signoff`), and every own check after it passed. `signoff/pending` is empty.
The hand-off views are the routed DEF, netlist and GDS, a LEF abstract and a
Liberty timing model for each corner (`make views`).

## RTL freeze

The RTL is frozen at commit `c73cb1d`, with `ANTENNAS` = 10 and 106,538
synthesized cells. The outline that 56% starting utilization on a 3:2 core
gives is fixed from now on:

| | width | height | area |
|---|---|---|---|
| core | 2,489.28 um | 1,659.42 um | 4,130,761 um2 |
| die | 2,509.44 um | 1,682.10 um | 4,221,129 um2 |

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

## Targets and results

Sign-off figures are from run 19 (`runs/10_signoff.rst`, commit 4f32795), and
`runs/signoff.csv` holds the recorded ones.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput | 1 sample per cycle | 47,222 outputs in 47,222 cycles | 19, bench `workload` | 4f32795 |
| input-to-output latency beyond the delay | at most 11 cycles, equal on every lane | 11, spread 0 | 19, bench `workload` | 4f32795 |
| dump to NCO load | exactly 8,192 cycles | 8,192 (minimum and maximum over every update and lane) | 19, bench `workload` | 4f32795 |
| filter update, worst case | below 8,192 cycles | 2,409 cycles (model schedule) | `model.filter.worst_case(10)` | 0c5b086 |
| synthesized cells | planned about 110,000 | 106,538 | 19 | 4f32795 |
| utilization at the floorplan | 56% of a 3:2 core | 56%, core 2,489.28 x 1,659.42 um; 58.67% routed | 19 | 4f32795 |
| placed setup slack, slow corner, scan flops in | no worse than -0.32 ns | -0.029 ns | 18 | 4f32795 |
| setup at sign-off, every mode and corner | no negative slack | +0.304 ns (`func`, slow) | 19 | 4f32795 |
| hold at sign-off, every mode and corner | no negative slack | +0.121 ns (fast) | 19 | 4f32795 |
| clock skew at the flops, own check | within 0.3 ns | 0.179 ns slow, 0.083 ns fast (`clk`); 0.010 ns (`hclk`) | 19 | 4f32795 |
| power, `workload` at the typical corner | reported | 217.5 mW | 19 | 4f32795 |
| static IR drop | within 3% per rail | 0.071% VDD, 0.085% VSS | 19 | 4f32795 |
| DRC (kit deck, extra rules left out) and LVS | clean | 0 markers, 0 faults | 19 | 4f32795 |
| router violations | none | 0 | 19 | 4f32795 |
| coverage of lines and branches | at least 90% each | 100% and 100%, three listed exclusions | 19 | 4f32795 |
| mutants caught by the bench | at least 26 of 30 and 14 of 20 | 27 of 30, 17 of 20 | 19 | 4f32795 |
| gate-level runs of the bench, synthesized and routed netlists | all pass | 20 of 20 | 19 | 4f32795 |
| equivalence of the routed netlist to the RTL, `scan_en` at 0 | proved | equivalent, 97 s | `make equiv` in CI | 4f32795 |
| scan shift through 16 chains of the routed netlist | every bit in order | 14,537 flops, 1,028 shifts, pass | 19 | 4f32795 |
| no unknown output after reset, four-state | none | 3,504 samples, none unknown (RTL and routed netlist) | 19 | 4f32795 |

What was left out or is not proved is listed in `runs/10_signoff.rst` and in
the specification's open items: the kit's extra DRC rules and density,
glitch power, the change of `scan_en` between shift and capture, and 1,155 of
the `rtl` check's compare points, which rest on random simulation.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `combining_core` |
| `model/` | bit-exact Python reference model and the bench's vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit benches (`tests/unit/`), the own checks' benches and fault makers, and their inputs (`tests/cases/`) |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | layout scripts from the floorplan to the GDS and the hand-off views, and the own layout checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures and the sign-off record |

## Building and testing

The project needs the machine's EDA tools, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and the sign-off command `signoff`, which is the project's
sign-off. Only its `SIGNOFF PASS` is a sign-off. The tools and their versions
are listed in `tools/README.rst`.

The test command, which CI runs, is

    make ci

It runs the sign-off checks on the sources, the testbench, coverage and
mutants, the flow at full size from synthesis through detailed routing to the
GDS, the floorplan, layout, route, pin, utilization and clock checks, the early
sign-off run on the placed layout, the equivalence check of the routed netlist,
the scan-shift and four-state reset simulations of the routed netlist, and
every own check's self-test on its bad inputs. It fails on a router DRC
violation or negative slack that `signoff/pending` does not list.

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.{def,v,gds}`; each stage is redone only when the content of its inputs changes |
| `make views` | LEF abstract and Liberty timing models (slow, typical, fast) in `build/flow/views/` |
| `make signoff` | `make gds`, the whole `signoff run` of both modes and every corner, then the own checks below; runs outside CI |
| `make picture` | the placed and routed pictures in `runs/` |

The own checks stand for what the sign-off command does not measure, and each
has a self-test that must see it fail on a bad input:

| check | target | script |
|---|---|---|
| scan shift through all 16 chains of a layout netlist | `scan-shift` | `tools/scan_shift.py` |
| no unknown output after reset, four-state, RTL and layout netlist | `check-reset` | `tools/reset_sim.mk`, `tests/reset/` |
| core utilization, cells and SRAMs over the core rows | `check-utilization` | `flow/check_utilization.py` |
| clock insertion delay and skew at every register and SRAM clock pin | `check-clocks` | `flow/check_clocks.tcl` |
| pin edge, layer, pitch and order | `check-pins` | `flow/check_pins.py` |
| router DRC and slack of the routed block against the pending list | `check-route` | `flow/check_route.py` |
