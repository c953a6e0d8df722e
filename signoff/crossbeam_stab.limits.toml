kind = "block"
kit = "ihp-sg13g2"
cells = 148000  # twice the 74,000 cells of first synthesis

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

[[timing.port]]
name = ["s_ana_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["s_warp_*", "m_corr_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_warp_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_warp_pixels_per_kcycle"
min = 950

[[goal]]
figure = "bench_correction_latency_cycles"
max = 56000

[[goal]]
figure = "die_area_um2"
max = 7034000
