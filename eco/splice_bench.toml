include = "signoff/crossbeam_stab.limits.toml"
name = "crossbeam_stab_splice_bench"
design = "$design"
related_clocks = [["clk", "axil_clk"]]

[vars]
design = "build/splice/design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/tile_macro_check.sv", "tb/tile_macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
