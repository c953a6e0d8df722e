include = "signoff/crossbeam_stab.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# SIZE
# The locked limits plan 148,000 cells, twice the 74,000 of the first synthesis with
# BUTTERFLIES = 1 (69,988, and 73,773 on the frozen RTL). The project's own bar is 1.5
# times that estimate, 111,000 cells.
[limits]
size_ratio = 0.75

# The signed-off layout is the post-route repair (make repair) of the base variant's layout.
# The repair stage points database at each round's input to have it extracted, and results
# at its own build tree.
[vars]
layout = "repair"
database = "6_final"
results = "build/flow/results/ihp-sg13g2/crossbeam_stab"

[files]
synth = "$results/base/1_2_yosys.v"
odb = "$results/$layout/$database.odb"
gds = "$results/$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN PORTS IN FUNC
# The locked budgets name the scan ports only in the test modes. In func mode
# scan_out still carries the last flop of each chain, so it gets a quarter of
# the clk period, the shift budget's share of its 40 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MEMORIES
# The tile banks' macro takes the kit's functional behaviour from tb/tile_macro_model.sv,
# which also fails a run on a read and a write of one address at one edge once the bench
# has set the switch in tb/tile_macro_check.sv after reset (specification, "One address
# on both ports"). The single-port macros use the kit's models.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/tile_macro_check.sv", "tb/tile_macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through two-stage synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, so the reset ports reach every register directly and the tester holds them steady"

# FINAL NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where chain 0 passes from axil_clk flops to clk flops"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, and the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register has a field above bit 28; the wider registers are read-only"
