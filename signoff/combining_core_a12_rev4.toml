# Revision 4 is the same block as release 1.1, so it signs off under the
# level's name, and its main figures are held to the record of that name.
name = "combining_core_a12"
include = ["signoff/combining_core_a12.limits.toml", "build/combining_core_a12/rev4/frozen_except.toml"]
design = "design_a12_eco3.json"
# Every tool's time-out is doubled, because the block is large.
patience = 2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# FILES
[files]
synth = "build/combining_core_a12/eco3/synth/combining_core_a12.v"
def = "build/combining_core_a12/rev4/flow/final.def"
gds = "build/combining_core_a12/rev4/flow/final.gds"

# FROZEN LAYOUT
# Revision 4 starts from release 1.4's routed layout. ECO 3 adds the cells of
# its cones and the shift mode's delay cells in free sites; the release cells
# that it removes are listed, with the reason, in the fragment that the rev4
# stage writes beside its layout.
[frozen]
start = "build/combining_core_a12/rev3/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# GOALS
# No release cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# No setup path in func at the slow corner is worse than release 1.4's
# worst, +0.3268 ns at twelve antennas (quoted as +0.327 ns).
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.3268

# The spare groups and cells of release 1.3 stay, with the three that
# revision 3 uses, within the plan's bounds of release 1.3.
[[goal]]
figure = "spare_groups"
value = "169"
min = 105
max = 210

[[goal]]
figure = "spare_cells"
value = "4311"
min = 2100
max = 6300

# DECKS
# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells. They run on one core and take over an hour at this core area.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# Revision 4 keeps release 1.1's LEF and pin table, and commits timing models
# of its own, all against those that make rev4-views writes from its layout.
[[rebuilt]]
committed = "views/combining_core_a12.lef"
built = "build/combining_core_a12/rev4/flow/views/combining_core_a12.lef"

[[rebuilt]]
committed = "views/combining_core_a12_pins.csv"
built = "build/combining_core_a12/rev4/flow/views/combining_core_a12_pins.csv"

[[rebuilt]]
committed = "views/combining_core_a12_rev4_slow.lib"
built = "build/combining_core_a12/rev4/flow/views/combining_core_a12_slow.lib"

[[rebuilt]]
committed = "views/combining_core_a12_rev4_fast.lib"
built = "build/combining_core_a12/rev4/flow/views/combining_core_a12_fast.lib"

[[rebuilt]]
committed = "views/combining_core_a12_rev4_shift_slow.lib"
built = "build/combining_core_a12/rev4/flow/views/combining_core_a12_shift_slow.lib"

[[rebuilt]]
committed = "views/combining_core_a12_rev4_shift_fast.lib"
built = "build/combining_core_a12/rev4/flow/views/combining_core_a12_shift_fast.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into 16 chains after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a single-beat AHB-Lite slave treats BUSY as IDLE and SEQ as NONSEQ, so only htrans[1] decides whether a transfer starts"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["core.start_sync.meta"]
reason = "outside level, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["core.slave.xfer_req"]
to = ["core.bridge.request_sync.meta"]
reason = "bridge request, four-phase level from hclk into two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["core.bridge.xfer_ack", "core.bridge.clk_ready"]
to = ["core.slave.ack_sync.meta", "core.slave.ready_sync.meta"]
reason = "bridge acknowledge and ready level from clk into two flops each on hclk"

[[crossing]]
scheme = "qualified"
from = ["core.slave.xfer_addr", "core.slave.xfer_write", "core.slave.xfer_wdata"]
reason = "held by the AHB side from request to acknowledge, taken on clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["core.bridge.xfer_rdata"]
reason = "held by the clk side until the request falls, copied on hclk when the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserts at any time, released through reset_sync's two flops on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes rst_n straight to every clk flop, and the tester holds it inactive while the chains shift"

# MEMORY TEST FAULTS
# The bench of design_a12_eco3.json stays at the ports, so that it also runs on the netlists. This
# build of it binds a fault module into every SRAM macro, which holds one bit of the kit
# model's memory of one SRAM at a time, to tell each SRAM's fail bit from the others.
[[extra_bench]]
top = "combining_core_tb"
files = ["build/eco3/src/tb/ahb_master.sv", "build/eco3/src/tb/output_scoreboard.sv", "build/eco3/src/tb/sram_fault_2p.sv", "build/eco3/src/tb/sram_fault_1p.sv", "build/eco3/src/tb/combining_core_tb.sv"]
defines = ["TB_A12", "TB_FAULTS"]
timescale = "1ns/1ps"
plusargs = ["+test=failbits"]

# COVERAGE
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "the response state is only ever loaded with its six named states, so the two spare codes of its three bits never occur"

[[coverage.exclude]]
module = "filter_sequencer"
text = ["default: phase <= IDLE;"]
reason = "the phase register is only ever loaded with its five named phases, so the three spare codes of its three bits never occur"

[[coverage.exclude]]
module = "control_regs"
text = ["default: ;", "if (lane_valid)", "if (!word[3])", "if (cov_access) begin"]
reason = "the AHB slave answers ERROR by itself to every unmapped address, lane index of N or more and noise index of 8 or more, so these fallbacks of the register file's decode never receive a transfer"
