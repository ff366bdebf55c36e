.. written by scripts/timing_excerpts.py from the sign-off run in build/signoff/dsc_chip, not by hand

Timing of the shift mode
========================

Sign-off timed ``dsc_chip`` in the shift mode at the slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C) corners, with extracted parasitics and propagated clocks. The run's verdict is PASS. Slacks are in ns, and a negative slack is a miss.

Worst slack per clock and path group
------------------------------------

The timer groups paths by the clock that captures them. The asynchronous group holds the recovery and removal checks, and the path delay group the paths under a max-delay bound.

==============  ==========  =============  ==========  =========  ============  =========
Clock or group  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
==============  ==========  =============  ==========  =========  ============  =========
core_clk        1.824       4.973          6.535       0.400      0.181         0.061
asynchronous    19.880      23.849         26.053      2.873      1.707         1.089
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock     Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_clk            input   core_clk  0.000  10.000  -           -              -           -          -             -
pix_data[47:0]     input   core_clk  0.000  10.000  23.946      26.288         27.532      0.607      0.313         0.153
pix_de             input   core_clk  0.000  10.000  -           -              -           -          -             -
pix_vs             input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_clk           input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_in            input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_load          input   core_clk  0.000  10.000  -           -              -           -          -             -
rst_n              input   core_clk  0.000  10.000  19.880      23.849         26.053      2.873      1.707         1.089
scan_en            input   core_clk  0.000  10.000  -           -              -           -          -             -
test_mode          input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_out           output  core_clk  0.000  10.000  20.554      24.062         25.876      7.603      4.485         2.971
stream_clk         output  core_clk  0.000  10.000  1.824       4.973          6.535       6.685      4.141         2.860
stream_data[19:0]  output  core_clk  0.000  10.000  16.880      21.616         24.157      8.325      4.978         3.330
stream_valid       output  core_clk  0.000  10.000  19.942      23.625         25.541      8.204      4.916         3.296
=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
core_clk  0.447 of 1.200  0.322 of 1.200  0.239 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ====================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ====================================================
core_clk      1.824   core_clk  core_clk                                                   stream_clk
core_clk      16.880  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[12]$_DFF_P_           stream_data[14]
core_clk      17.585  core_clk  u_core/u_rate/u_substream_mux/delay_line[216]$_DFFE_PN0P_  stream_data[15]
core_clk      17.988  core_clk  u_core/u_quant/recon_pixels[64]$_DFFE_PP_                  stream_data[6]
core_clk      18.150  core_clk  u_core/u_rate/u_ss_fifo_y/rdata[1]$_DFF_P_                 stream_data[10]
asynchronous  19.880  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[222]$_DFFE_PN0P_/RESET_B
asynchronous  19.880  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[229]$_DFFE_PN0P_/RESET_B
asynchronous  19.881  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[230]$_DFFE_PN0P_/RESET_B
asynchronous  19.881  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[238]$_DFFE_PN0P_/RESET_B
asynchronous  19.882  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[252]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ====================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =======================================================  ===========================================================================
Group         Slack  Launch    Startpoint                                               Endpoint
============  =====  ========  =======================================================  ===========================================================================
core_clk      0.400  core_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_             u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
core_clk      0.402  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_         u_core/u_pixel_in/u_in_fifo_lo/rdata[28]$_DFF_P_/SCD
core_clk      0.402  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[12]$_DFF_P_  u_core/u_rate/u_ss_fifo_co/u_bist/bist_address[1]$_DFF_P_/SCD
core_clk      0.403  core_clk  u_core/u_predictor/u_queue/current_pixels[72]$_DFFE_PP_  u_core/u_pixel_in/u_read/g_slot[4].slot[47]$_DFF_P_/SCD
core_clk      0.407  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[9]$_DFF_P_   u_core/u_rate/u_substream_mux/fifo_raddress[10]$_DFF_P_/SCD
asynchronous  2.873  core_clk  rst_n                                                    u_core/u_rate/u_rate_buf_lo/u_bist/check_read$_DFF_PN0_/RESET_B
asynchronous  3.223  core_clk  rst_n                                                    u_core/u_core_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  3.228  core_clk  rst_n                                                    u_core/u_core_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  3.364  core_clk  rst_n                                                    u_core/u_predictor/u_line_buf_cg/u_bist/bist_result[15]$_DFFE_PN0P_/RESET_B
asynchronous  3.365  core_clk  rst_n                                                    u_core/u_predictor/u_line_buf_cg/u_bist/bist_result[14]$_DFFE_PN0P_/RESET_B
============  =====  ========  =======================================================  ===========================================================================

Setup, typical corner
~~~~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ====================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ====================================================
core_clk      4.973   core_clk  core_clk                                                   stream_clk
core_clk      21.616  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[12]$_DFF_P_           stream_data[14]
core_clk      22.119  core_clk  u_core/u_rate/u_substream_mux/delay_line[216]$_DFFE_PN0P_  stream_data[15]
core_clk      22.470  core_clk  u_core/u_quant/recon_pixels[64]$_DFFE_PP_                  stream_data[6]
core_clk      22.571  core_clk  u_core/u_rate/u_ss_fifo_y/rdata[1]$_DFF_P_                 stream_data[10]
asynchronous  23.849  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[225]$_DFFE_PN0P_/RESET_B
asynchronous  23.850  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[226]$_DFFE_PN0P_/RESET_B
asynchronous  23.850  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[227]$_DFFE_PN0P_/RESET_B
asynchronous  23.852  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[224]$_DFFE_PN0P_/RESET_B
asynchronous  23.852  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[228]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ====================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  =======================================================  ===============================================================
Group         Slack  Launch    Startpoint                                               Endpoint
============  =====  ========  =======================================================  ===============================================================
core_clk      0.181  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_         u_core/u_pixel_in/u_in_fifo_lo/rdata[28]$_DFF_P_/SCD
core_clk      0.235  core_clk  u_core/u_pixel_in/u_read/frame_bpp_sel[1]$_DFFE_PN0P_    u_core/u_predictor/line_count[8]$_DFFE_PN0P_/SCD
core_clk      0.236  core_clk  u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_         u_core/u_rate/u_gearbox/bits[24]$_DFFE_PN0P_/SCD
core_clk      0.241  core_clk  u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_         u_core/u_rate/u_gearbox/bits[23]$_DFFE_PN0P_/SCD
core_clk      0.245  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[12]$_DFF_P_  u_core/u_rate/u_ss_fifo_co/u_bist/bist_address[1]$_DFF_P_/SCD
asynchronous  1.707  core_clk  rst_n                                                    u_core/u_rate/u_rate_buf_lo/u_bist/check_read$_DFF_PN0_/RESET_B
asynchronous  1.903  core_clk  rst_n                                                    u_core/u_core_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.907  core_clk  rst_n                                                    u_core/u_core_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.926  core_clk  rst_n                                                    u_core/u_pix_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.927  core_clk  rst_n                                                    u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  =====  ========  =======================================================  ===============================================================

Setup, fast corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ====================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ====================================================
core_clk      6.535   core_clk  core_clk                                                   stream_clk
core_clk      24.157  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[12]$_DFF_P_           stream_data[14]
core_clk      24.530  core_clk  u_core/u_rate/u_substream_mux/delay_line[216]$_DFFE_PN0P_  stream_data[15]
core_clk      24.849  core_clk  u_core/u_quant/recon_pixels[64]$_DFFE_PP_                  stream_data[6]
core_clk      24.895  core_clk  u_core/u_rate/u_ss_fifo_y/rdata[1]$_DFF_P_                 stream_data[10]
asynchronous  26.053  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[225]$_DFFE_PN0P_/RESET_B
asynchronous  26.053  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[226]$_DFFE_PN0P_/RESET_B
asynchronous  26.053  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[227]$_DFFE_PN0P_/RESET_B
asynchronous  26.055  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[224]$_DFFE_PN0P_/RESET_B
asynchronous  26.055  core_clk  rst_n                                                      u_core/u_mbist/u_ring/shift[228]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ====================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =====================================================  ===============================================================
Group         Slack  Launch    Startpoint                                             Endpoint
============  =====  ========  =====================================================  ===============================================================
core_clk      0.061  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_       u_core/u_pixel_in/u_in_fifo_lo/rdata[28]$_DFF_P_/SCD
core_clk      0.109  core_clk  u_core/u_pixel_in/u_in_fifo_lo/rdata[26]$_DFF_P_       u_core/u_pixel_in/u_in_fifo_lo/rdata[27]$_DFF_P_/SCD
core_clk      0.122  core_clk  u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_       u_core/u_rate/u_gearbox/bits[24]$_DFFE_PN0P_/SCD
core_clk      0.125  core_clk  u_core/u_pixel_in/u_read/frame_bpp_sel[1]$_DFFE_PN0P_  u_core/u_predictor/line_count[8]$_DFFE_PN0P_/SCD
core_clk      0.126  core_clk  u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_       u_core/u_rate/u_gearbox/bits[23]$_DFFE_PN0P_/SCD
asynchronous  1.089  core_clk  rst_n                                                  u_core/u_rate/u_rate_buf_lo/u_bist/check_read$_DFF_PN0_/RESET_B
asynchronous  1.135  core_clk  rst_n                                                  u_core/u_pix_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.136  core_clk  rst_n                                                  u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.136  core_clk  rst_n                                                  u_core/u_pix_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.137  core_clk  rst_n                                                  u_core/u_pix_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
============  =====  ========  =====================================================  ===============================================================

