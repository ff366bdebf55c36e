include = "signoff/dsc_chip.limits.toml"
design = "design.json"
patience = 4

# the kit's corners, with the pad cells' views beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[files]
synth = "build/flow/results/ihp-sg13g2/dsc_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dsc_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dsc_chip/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/dsc_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dsc_chip.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/dsc_chip.sdc"]

# the board's drivers are not specified; the SDC's stand-in buffer is named here
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# the 10 pF board load lies above the output pads' own Liberty limit of about
# 2 pF, though their tables reach it
[[timing.macro_pin]]
name = ["u_pad_stream_clk/pad", "u_pad_stream_valid/pad", "u_pad_stream_data_*/pad", "u_pad_ring_out/pad"]
reason = "the specification's 10 pF board load is beyond the pad's Liberty limit; the pad's tables cover it"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops replace plain ones after synthesis; the chains are stitched on the placed design"
