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

# a checked stage other than the final one: -D layout=STAGE.odb
[vars]
results = "build/flow/results/ihp-sg13g2/dsc_chip/base"
layout = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout"
gds = "$results/dsc_chip.gds"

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

# the clock divider's register is clocked at the root of core_clk's tree on
# purpose: the divided clock's own tree starts at its output, and the
# register's early clock is what gives the stream registers and the
# stream_clk pin the core clock's insertion in func and bist. It is on a
# port path only in shift, as a reset target of rst_n (recovery slack over
# 20 ns there)
[[timing.offset]]
name = ["u_core/div_toggle*"]
reason = "the divider's register is clocked at the clock root so that the divided clock's tree, which starts at its output, reaches the stream registers and the stream_clk pin with the core clock's insertion"

# clock-domain crossings, as the interface document's crossing table gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.cfg_toggle", "u_core.u_mbist.datapath_release", "u_core.u_mbist.start_toggle", "u_core.u_mbist.u_bist_ctrl.busy", "u_core.u_pixel_in.u_read.read_gray", "u_core.u_pixel_in.u_write.input_error", "u_core.u_pixel_in.u_write.write_gray", "u_core.u_predictor.line_cycles_toggle"]
reason = "toggles, Gray-coded FIFO pointers, the datapath release and the BIST busy and input error levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_datapath_reset.stages", "u_core.u_core_reset.stages", "u_core.u_div_datapath_reset.stages", "u_core.u_pix_datapath_reset.stages", "u_core.u_pix_reset.stages", "u_core.u_ring_reset.stages"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer is bypassed, so that the tester drives each reset from the pad"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.cfg_slice_height", "u_core.u_mbist.cfg_picture_height", "u_core.u_mbist.cfg_enable", "u_core.u_mbist.cfg_bpp_sel"]
to = ["u_core.u_pixel_in.u_write.shadow_slice_height", "u_core.u_pixel_in.u_write.shadow_picture_height", "u_core.u_pixel_in.u_write.shadow_enable", "u_core.u_pixel_in.u_write.shadow_bpp_sel"]
reason = "held configuration, copied into the pixel domain's shadow only after the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_predictor.line_cycles"]
to = ["u_core.u_mbist.line_cycles_held"]
reason = "line cycle count, held and taken by the ring domain only after its synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_core.u_pixel_in.u_in_fifo_hi.u_bist.bist_result", "u_core.u_pixel_in.u_in_fifo_lo.u_bist.bist_result", "u_core.u_predictor.u_line_buf_cg.u_bist.bist_result", "u_core.u_predictor.u_line_buf_co.u_bist.bist_result", "u_core.u_predictor.u_line_buf_y.u_bist.bist_result", "u_core.u_rate.u_rate_buf_hi.u_bist.bist_result", "u_core.u_rate.u_rate_buf_lo.u_bist.bist_result", "u_core.u_rate.u_ss_fifo_cg.u_bist.bist_result", "u_core.u_rate.u_ss_fifo_co.u_bist.bist_result", "u_core.u_rate.u_ss_fifo_y.u_bist.bist_result"]
to = ["u_core.u_mbist.u_ring.shift"]
reason = "BIST records change only while BIST runs and are read on the ring after the synchronized busy flag has fallen; the bench's BIST runs read them so"

# power and IR over the virus's pixel window, while the lines arrive at the
# full rate; the stream drains for some 40 us after it with the engine idle
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_sdf*/SCE" = 0 }
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched on the placed design; the chains' ends reach stream_data[15:0] only in test mode. The input pads are black boxes to the comparison, so a hold at the scan_en port does not reach the core side of its pad; the scan flops' scan enables, which that pad alone drives, are therefore held at the cells' own pins"
