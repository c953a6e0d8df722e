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
# registers each join an existing clock leaf, the gates that fed only the old next-state
# logic of the rewired registers are swept, and a repair round may move a base cell that
# it sizes up. The names follow the base's netlist: make frozen-except
# (flow/frozen_except.py) writes them after make splice from the change reports of the
# ECO and of each stage after it, and they are taken again whenever the base layout
# changes. The list below was written so from make splice on route 11's base: the ECO's
# new registers and swept cells, and the one base cell that repair round 1 moved.
[frozen]
start = "$results/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_308990_", "u_cross_power.picture_clear$_DFFE_PN1P_",
  "u_sequencer.frame_splice_zero$_DFFE_PN0P_", "u_sequencer.splice_skipped$_DFFE_PN0P_",
  "u_status.status_zeroed$_SDFFE_PN0P_", "_209323_", "_209325_", "_209339_", "_209366_",
  "_209368_", "_209370_", "_209371_", "_209373_", "_209375_", "_271570_", "_271572_",
  "_279457_", "_280034_", "_285242_", "_285245_", "_285246_", "_285248_", "_285250_",
  "_288814_", "_288818_", "_288820_", "_288824_", "_288826_", "_288829_", "_288832_",
  "_288835_", "_288838_", "_288840_", "_288844_", "_288847_", "_288850_", "_288852_",
  "_288853_", "_288855_", "_288857_", "_288990_", "_288994_", "_288996_", "_289002_",
  "_289006_", "_289009_", "_289011_", "_289013_", "_289015_", "_289018_", "_289021_",
  "_289023_", "_289027_", "_289031_", "_289035_", "_289037_", "_289039_", "_289041_",
  "_293131_", "_293174_", "_293176_", "_293178_", "_293182_", "_293184_", "_293187_",
  "_293189_", "_293192_", "_293194_", "_293200_", "_293202_", "_293208_", "_293213_",
  "_293216_", "_293218_", "_293220_", "_293222_", "_293225_", "_293227_", "_293229_",
  "_293231_", "_293235_", "_293237_", "_293239_", "_293244_", "_293293_", "_293295_",
  "_293297_", "_293300_", "_293302_", "_293305_", "_293307_", "_293309_", "_293311_",
  "_293313_", "_293315_", "_293319_", "_293321_", "_293324_", "_293326_", "_293328_",
  "_293330_", "_293332_", "_293334_", "_293336_", "_293338_", "_293342_", "_293346_",
  "_293352_", "_300166_", "_300167_", "_300169_", "_300171_", "fanout14344", "_279689_"
]
reason = "the new registers join existing clock leaves with a free slot, the swept gates fed only the replaced next-state logic, and a repair round moved a base cell that it sized up"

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
