include = "signoff/crossbeam_stab.limits.toml"
name = "crossbeam_stab_splice"
design = "$sources/design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

# SIZE
# The locked limits plan 148,000 cells, twice the 74,000 of the first synthesis with
# BUTTERFLIES = 1 (69,988, and 73,773 on the frozen RTL). The project's own bar is 1.5
# times that estimate, 111,000 cells, as for the base.
[limits]
size_ratio = 0.75

# The splice revision is the functional ECO (make splice) of the base's final layout, the
# repair variant, followed by the post-route repair's rounds. Its sources are the patched
# copy that make splice-sources writes. The repair rounds point database at each round's
# input to have it extracted.
[vars]
results = "build/flow/results/ihp-sg13g2/crossbeam_stab"
start = "repair"
sources = "build/splice"
layout = "splice"
database = "6_final"

[files]
synth = "$results/splice_synth/1_2_yosys.v"
odb = "$results/$layout/$database.odb"
gds = "$results/$layout/6_final.gds"

# FROZEN
# Floorplan, macros, pins and clock tree are those of the base's final layout. The new
# registers each join an existing clock leaf, and the gates that fed only the old
# next-state logic of the rewired registers are swept. The names follow the base's
# netlist: make frozen-except (flow/frozen_except.py) writes them from the ECO's
# reports/splice_changes.rpt after make splice, and they are taken again whenever the
# base layout changes.
[frozen]
start = "$results/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "splice_284790_", "u_cross_power.picture_clear$_DFFE_PN1P_",
  "u_sequencer.frame_splice_zero$_DFFE_PN0P_", "u_sequencer.splice_skipped$_DFFE_PN0P_",
  "u_status.status_zeroed$_SDFFE_PN0P_", "_191211_", "_191213_", "_191228_", "_191245_",
  "_191249_", "_191251_", "_191252_", "_191254_", "_191256_", "_252724_", "_252726_",
  "_258466_", "_259016_", "_259018_", "_259020_", "_259022_", "_259041_", "_259045_",
  "_259047_", "_263949_", "_263954_", "_264009_", "_264011_", "_264019_", "_264021_",
  "_264023_", "_264024_", "_264026_", "_264041_", "_264047_", "_264072_", "_264074_",
  "_264075_", "_264077_", "_264079_", "_264081_", "_267630_", "_267633_", "_267636_",
  "_267638_", "_267640_", "_267644_", "_267645_", "_267664_", "_267667_", "_267669_",
  "_267671_", "_267673_", "_267797_", "_267801_", "_267805_", "_267808_", "_267810_",
  "_267814_", "_267816_", "_267823_", "_267825_", "_267828_", "_267832_", "_267834_",
  "_267837_", "_267841_", "_267843_", "_267844_", "_267846_", "_267848_", "_271129_",
  "_271131_", "_271135_", "_271137_", "_271141_", "_271143_", "_271145_", "_271147_",
  "_271151_", "_271153_", "_271157_", "_271160_", "_271162_", "_271164_", "_271166_",
  "_271168_", "_271170_", "_271174_", "_271176_", "_271180_", "_271184_", "_271186_",
  "_271190_", "_271195_", "_271197_", "_271233_", "_271235_", "_271237_", "_271239_",
  "_271241_", "_271243_", "_271245_", "_271247_", "_271250_", "_271252_", "_271254_",
  "_271256_", "_271258_", "_271260_", "_271263_", "_271265_", "_271269_", "_271272_",
  "_271274_", "_271277_", "_271279_", "_271285_", "_271290_", "_271292_", "_271294_",
  "_271296_", "_271299_", "fanout13915"
]
reason = "the new registers join existing clock leaves with a free slot, and the swept gates fed only the replaced next-state logic"

# GOALS
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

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
