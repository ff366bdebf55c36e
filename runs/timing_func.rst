.. written by scripts/timing_excerpts.py from the sign-off run in build/signoff/dsc_chip, not by hand

Timing of the func mode
=======================

Sign-off timed ``dsc_chip`` in the func mode at the slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C) corners, with extracted parasitics and propagated clocks. The run's verdict is PASS. Slacks are in ns, and a negative slack is a miss.

Worst slack per clock and path group
------------------------------------

The timer groups paths by the clock that captures them. The asynchronous group holds the recovery and removal checks, and the path delay group the paths under a max-delay bound.

==============  ==========  =============  ==========  =========  ============  =========
Clock or group  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
==============  ==========  =============  ==========  =========  ============  =========
core_clk        0.009       3.530          5.464       0.131      0.103         0.027
div_clk         6.873       7.708          8.165       0.498      0.289         0.173
pix_clk         4.532       5.824          6.542       0.098      0.267         0.152
ring_clk        6.613       12.089         15.124      0.425      0.258         0.154
stream_clk      6.183       7.744          8.605       0.736      0.260         0.060
asynchronous    2.252       4.990          6.525       0.712      0.411         0.252
path delay      0.765       4.001          5.802
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock       Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_data[47:0]     input   pix_clk     1.000  5.400   4.531       5.824          6.542       0.098      0.272         0.408
pix_de             input   pix_clk     1.000  5.400   7.371       7.664          7.804       0.273      0.380         0.475
pix_vs             input   pix_clk     1.000  5.400   6.641       7.252          7.579       0.696      0.598         0.600
ring_in            input   ring_clk    0.000  20.000  -           -              -           -          -             -
ring_load          input   ring_clk    0.000  20.000  6.613       12.090         15.124      -          -             -
rst_n              input   core_clk    0.000  0.000   0.765       4.001          5.802       -          -             -
ring_out           output  ring_clk    0.000  20.000  10.216      13.872         15.786      7.694      4.527         2.989
stream_data[19:0]  output  stream_clk  0.000  8.500   6.183       7.744          8.605       0.736      0.260         0.060
stream_valid       output  stream_clk  0.000  8.500   6.379       7.845          8.675       1.304      0.577         0.251
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
div_clk   0.003 of 0.566  0.002 of 0.566  0.002 of 0.566
pix_clk   0.136 of 0.500  0.109 of 0.500  0.091 of 0.500
ring_clk  0.557 of 1.200  0.396 of 1.200  0.298 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  =====  ========  ==================================================================  =======================================================
Group         Slack  Launch    Startpoint                                                          Endpoint
============  =====  ========  ==================================================================  =======================================================
core_clk      0.009  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[86]$_DFFE_PP_/D
core_clk      0.012  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[101]$_DFFE_PP_/D
core_clk      0.016  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[84]$_DFFE_PP_/D
core_clk      0.022  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[115]$_DFFE_PP_/D
core_clk      0.029  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/left[65]$_DFF_P_/D
div_clk       6.873  core_clk  u_core/u_predictor/u_line_buf_cg/u_bist/compare_address[6]$_DFF_P_  u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_/SCD
div_clk       6.908  core_clk  u_core/u_rate/u_gearbox/hold_data[8]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/D
div_clk       6.912  core_clk  u_core/u_rate/u_gearbox/hold_data[8]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_/SCD
div_clk       6.931  core_clk  u_core/u_rate/u_gearbox/hold_data[14]$_DFFE_PN0P_                   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_/SCD
div_clk       6.931  core_clk  u_core/u_rate/u_gearbox/hold_data[14]$_DFFE_PN0P_                   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_/D
pix_clk       4.532  pix_clk   pix_data[11]                                                        u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       4.553  pix_clk   pix_data[13]                                                        u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       4.618  pix_clk   pix_data[1]                                                         u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       5.024  pix_clk   pix_data[4]                                                         u_core/u_pixel_in/u_write/data_q[4]$_DFF_P_/D
pix_clk       5.183  pix_clk   pix_data[15]                                                        u_core/u_pixel_in/u_write/data_q[15]$_DFF_P_/D
ring_clk      6.613  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[230]$_DFFE_PN0P_/D
ring_clk      6.802  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[235]$_DFFE_PN0P_/D
ring_clk      6.878  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[236]$_DFFE_PN0P_/D
ring_clk      6.891  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[233]$_DFFE_PN0P_/D
ring_clk      6.903  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[237]$_DFFE_PN0P_/D
stream_clk    6.183  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                   stream_data[15]
stream_clk    6.213  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                   stream_data[18]
stream_clk    6.251  div_clk   u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_                   stream_data[13]
stream_clk    6.253  div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                    stream_data[7]
stream_clk    6.379  div_clk   u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_                      stream_valid
asynchronous  2.252  core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[50]$_DFFE_PN0P_/RESET_B
asynchronous  2.259  core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[39]$_DFFE_PN0P_/RESET_B
asynchronous  2.260  core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[19]$_DFFE_PN0P_/RESET_B
asynchronous  2.261  core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[58]$_DFFE_PN0P_/RESET_B
asynchronous  2.261  core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[55]$_DFFE_PN0P_/RESET_B
path delay    0.765  core_clk  rst_n                                                               u_core/u_core_datapath_reset/_5_/A
path delay    0.765  core_clk  rst_n                                                               u_core/u_pix_datapath_reset/_5_/A
path delay    1.219  core_clk  rst_n                                                               u_core/u_pix_reset/_5_/A
path delay    1.264  core_clk  rst_n                                                               u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    1.265  core_clk  rst_n                                                               u_core/u_pix_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
============  =====  ========  ==================================================================  =======================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================  =========================================================
Group         Slack  Launch    Startpoint                                              Endpoint
============  =====  ========  ======================================================  =========================================================
core_clk      0.131  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_  u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[1]
core_clk      0.133  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_  u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[9]
core_clk      0.186  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_  u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[3]
core_clk      0.188  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_  u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[11]
core_clk      0.229  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_  u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[23]
div_clk       0.498  div_clk   u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_         u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/D
div_clk       0.504  div_clk   u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_       u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/SCD
div_clk       0.506  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_        u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       0.508  div_clk   u_core/u_rate/u_gearbox/stream_data[2]$_DFF_PN0_        u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/SCD
div_clk       0.509  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_        u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_/SCD
pix_clk       0.098  pix_clk   pix_data[10]                                            u_core/u_pixel_in/u_write/data_q[10]$_DFF_P_/D
pix_clk       0.144  pix_clk   pix_data[23]                                            u_core/u_pixel_in/u_write/data_q[23]$_DFF_P_/D
pix_clk       0.273  pix_clk   pix_de                                                  u_core/u_pixel_in/u_write/de_q$_DFF_PN0_/D
pix_clk       0.295  pix_clk   pix_data[36]                                            u_core/u_pixel_in/u_write/data_q[36]$_DFF_P_/D
pix_clk       0.318  pix_clk   pix_data[14]                                            u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
ring_clk      0.425  ring_clk  u_core/u_mbist/u_ring/shift[127]$_DFFE_PN0P_            u_core/u_mbist/u_ring/shift[277]$_DFFE_PN0P_/SCD
ring_clk      0.436  ring_clk  u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_            u_core/u_mbist/u_ring/shift[115]$_DFFE_PN0P_/SCD
ring_clk      0.442  ring_clk  u_core/u_mbist/u_ring/shift[114]$_DFFE_PN0P_            u_core/u_mbist/u_ring/shift[109]$_DFFE_PN0P_/SCD
ring_clk      0.472  ring_clk  u_core/u_mbist/u_ring/shift[132]$_DFFE_PN0P_            u_core/u_mbist/u_ring/shift[142]$_DFFE_PN0P_/SCD
ring_clk      0.481  ring_clk  u_core/u_mbist/u_ring/shift[278]$_DFFE_PN0P_            u_core/u_mbist/u_ring/shift[256]$_DFFE_PN0P_/SCD
stream_clk    0.736  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_        stream_data[1]
stream_clk    0.740  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_        stream_data[0]
stream_clk    0.766  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_        stream_data[8]
stream_clk    0.904  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_        stream_data[9]
stream_clk    0.947  div_clk   u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_        stream_data[4]
asynchronous  0.712  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_         u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/RESET_B
asynchronous  0.713  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_         u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_/RESET_B
asynchronous  0.714  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_         u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/RESET_B
asynchronous  0.726  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_         u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_/RESET_B
asynchronous  0.726  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_         u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_/RESET_B
============  =====  ========  ======================================================  =========================================================

Setup, typical corner
~~~~~~~~~~~~~~~~~~~~~

============  ======  ========  ==================================================================  =======================================================
Group         Slack   Launch    Startpoint                                                          Endpoint
============  ======  ========  ==================================================================  =======================================================
core_clk      3.530   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/recon_pixels[54]$_DFFE_PP_/D
core_clk      3.532   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[101]$_DFFE_PP_/D
core_clk      3.533   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[115]$_DFFE_PP_/D
core_clk      3.535   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[86]$_DFFE_PP_/D
core_clk      3.538   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[84]$_DFFE_PP_/D
div_clk       7.708   core_clk  u_core/u_predictor/u_line_buf_cg/u_bist/compare_address[6]$_DFF_P_  u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_/SCD
div_clk       7.716   core_clk  u_core/u_rate/u_gearbox/hold_data[8]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/D
div_clk       7.717   core_clk  u_core/u_rate/u_gearbox/hold_data[8]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_/SCD
div_clk       7.734   core_clk  u_core/u_rate/u_gearbox/hold_data[14]$_DFFE_PN0P_                   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_/SCD
div_clk       7.735   core_clk  u_core/u_rate/u_gearbox/hold_data[14]$_DFFE_PN0P_                   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_/D
pix_clk       5.824   pix_clk   pix_data[11]                                                        u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       5.887   pix_clk   pix_data[13]                                                        u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       5.932   pix_clk   pix_data[1]                                                         u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       6.183   pix_clk   pix_data[4]                                                         u_core/u_pixel_in/u_write/data_q[4]$_DFF_P_/D
pix_clk       6.311   pix_clk   pix_data[15]                                                        u_core/u_pixel_in/u_write/data_q[15]$_DFF_P_/D
ring_clk      12.089  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[230]$_DFFE_PN0P_/D
ring_clk      12.184  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[235]$_DFFE_PN0P_/D
ring_clk      12.243  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[236]$_DFFE_PN0P_/D
ring_clk      12.250  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[233]$_DFFE_PN0P_/D
ring_clk      12.257  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[237]$_DFFE_PN0P_/D
stream_clk    7.744   div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                   stream_data[15]
stream_clk    7.756   div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                   stream_data[18]
stream_clk    7.789   div_clk   u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_                   stream_data[13]
stream_clk    7.810   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                    stream_data[7]
stream_clk    7.845   div_clk   u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_                      stream_valid
asynchronous  4.990   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[50]$_DFFE_PN0P_/RESET_B
asynchronous  4.996   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[39]$_DFFE_PN0P_/RESET_B
asynchronous  4.997   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[19]$_DFFE_PN0P_/RESET_B
asynchronous  4.998   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[58]$_DFFE_PN0P_/RESET_B
asynchronous  4.998   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[55]$_DFFE_PN0P_/RESET_B
path delay    4.001   core_clk  rst_n                                                               u_core/u_core_datapath_reset/_5_/A
path delay    4.001   core_clk  rst_n                                                               u_core/u_pix_datapath_reset/_5_/A
path delay    4.283   core_clk  rst_n                                                               u_core/u_pix_reset/_5_/A
path delay    4.309   core_clk  rst_n                                                               u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    4.310   core_clk  rst_n                                                               u_core/u_pix_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
============  ======  ========  ==================================================================  =======================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  ==============================================================  =================================================================
Group         Slack  Launch    Startpoint                                                      Endpoint
============  =====  ========  ==============================================================  =================================================================
core_clk      0.103  core_clk  u_core/u_predictor/u_line_buf_y/u_bist/bist_address[1]$_DFF_P_  u_core/u_predictor/u_line_buf_y/u_sram/A_BIST_ADDR[1]
core_clk      0.125  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[5]$_DFF_P_   u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_ADDR[5]
core_clk      0.125  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[5]$_DFF_P_   u_core/u_pixel_in/u_in_fifo_lo/u_sram/B_BIST_ADDR[5]
core_clk      0.140  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[5]$_DFF_P_   u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[6]$_DFF_P_/SCD
core_clk      0.172  div_clk   u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_                u_core/u_rate/u_gearbox/bits[64]$_DFFE_PN0P_/SCD
div_clk       0.289  div_clk   u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_                 u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/D
div_clk       0.296  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       0.298  div_clk   u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_               u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/SCD
div_clk       0.299  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_/SCD
div_clk       0.299  div_clk   u_core/u_rate/u_gearbox/stream_data[2]$_DFF_PN0_                u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/SCD
pix_clk       0.267  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[10]$_DFFE_PN0P_   u_core/u_pixel_in/u_write/waddress[5]$_DFFE_PN0P_/SCD
pix_clk       0.272  pix_clk   pix_data[10]                                                    u_core/u_pixel_in/u_write/data_q[10]$_DFF_P_/D
pix_clk       0.273  pix_clk   u_core/u_pixel_in/u_write/wdata[45]$_SDFF_PP0_                  u_core/u_pixel_in/u_write/wdata[18]$_DFF_P_/SCD
pix_clk       0.273  pix_clk   u_core/u_pixel_in/u_write/wdata[36]$_SDFF_PP0_                  u_core/u_pixel_in/u_write/wdata[11]$_DFF_P_/SCD
pix_clk       0.276  pix_clk   u_core/u_pixel_in/u_write/wdata[43]$_SDFF_PP0_                  u_core/u_pixel_in/u_write/wdata[62]$_SDFF_PP0_/SCD
ring_clk      0.258  ring_clk  u_core/u_mbist/u_ring/shift[127]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[277]$_DFFE_PN0P_/SCD
ring_clk      0.266  ring_clk  u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[115]$_DFFE_PN0P_/SCD
ring_clk      0.269  ring_clk  u_core/u_mbist/u_ring/shift[114]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[109]$_DFFE_PN0P_/SCD
ring_clk      0.279  ring_clk  u_core/u_mbist/u_ring/shift[132]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[142]$_DFFE_PN0P_/SCD
ring_clk      0.279  ring_clk  u_core/u_mbist/u_ring/shift[278]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[256]$_DFFE_PN0P_/SCD
stream_clk    0.260  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                stream_data[1]
stream_clk    0.262  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                stream_data[0]
stream_clk    0.279  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                stream_data[8]
stream_clk    0.355  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                stream_data[9]
stream_clk    0.386  div_clk   u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_                stream_data[4]
asynchronous  0.411  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/RESET_B
asynchronous  0.412  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_/RESET_B
asynchronous  0.413  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/RESET_B
asynchronous  0.421  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_/RESET_B
asynchronous  0.421  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_/RESET_B
============  =====  ========  ==============================================================  =================================================================

Setup, fast corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  ==================================================================  ===========================================================
Group         Slack   Launch    Startpoint                                                          Endpoint
============  ======  ========  ==================================================================  ===========================================================
core_clk      5.464   core_clk  u_core/u_predictor/u_queue/group[0]$_DFFE_PN0P_                     u_core/u_ich/g_double.g_pixel[2].held_error[97]$_DFFE_PP_/D
core_clk      5.465   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/sym[115]$_DFFE_PP_/D
core_clk      5.470   core_clk  u_core/u_quant/g_pixel[2].held_under_choice[43]$_DFF_P_             u_core/u_quant/recon_pixels[54]$_DFFE_PP_/D
core_clk      5.471   core_clk  u_core/u_predictor/u_queue/group[0]$_DFFE_PN0P_                     u_core/u_ich/g_double.g_pixel[2].held_error[96]$_DFFE_PP_/D
core_clk      5.472   core_clk  u_core/u_predictor/u_queue/group[0]$_DFFE_PN0P_                     u_core/u_ich/g_double.g_pixel[2].held_error[79]$_DFFE_PP_/D
div_clk       8.165   core_clk  u_core/u_rate/u_gearbox/hold_data[8]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_/SCD
div_clk       8.165   core_clk  u_core/u_rate/u_gearbox/hold_data[8]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/D
div_clk       8.173   core_clk  u_core/u_predictor/u_line_buf_cg/u_bist/compare_address[6]$_DFF_P_  u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_/SCD
div_clk       8.181   core_clk  u_core/u_rate/u_gearbox/hold_data[14]$_DFFE_PN0P_                   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_/SCD
div_clk       8.182   core_clk  u_core/u_rate/u_gearbox/hold_data[14]$_DFFE_PN0P_                   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_/D
pix_clk       6.542   pix_clk   pix_data[11]                                                        u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.601   pix_clk   pix_data[13]                                                        u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       6.634   pix_clk   pix_data[1]                                                         u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       6.810   pix_clk   pix_data[4]                                                         u_core/u_pixel_in/u_write/data_q[4]$_DFF_P_/D
pix_clk       6.908   pix_clk   pix_data[15]                                                        u_core/u_pixel_in/u_write/data_q[15]$_DFF_P_/D
ring_clk      15.124  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[230]$_DFFE_PN0P_/D
ring_clk      15.169  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[235]$_DFFE_PN0P_/D
ring_clk      15.206  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[287]$_DFFE_PN0P_/D
ring_clk      15.206  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      15.215  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[285]$_DFFE_PN0P_/D
stream_clk    8.605   div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                   stream_data[15]
stream_clk    8.623   div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                   stream_data[18]
stream_clk    8.637   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                    stream_data[7]
stream_clk    8.646   div_clk   u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_                   stream_data[13]
stream_clk    8.673   div_clk   u_core/u_rate/u_gearbox/stream_data[19]$_DFF_PN0_                   stream_data[19]
asynchronous  6.525   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                             u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  6.551   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[50]$_DFFE_PN0P_/RESET_B
asynchronous  6.557   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[39]$_DFFE_PN0P_/RESET_B
asynchronous  6.558   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[19]$_DFFE_PN0P_/RESET_B
asynchronous  6.559   core_clk  u_core/u_core_datapath_reset/stages[1]$_DFF_PN0_                    u_core/u_rate/u_gearbox/bits[58]$_DFFE_PN0P_/RESET_B
path delay    5.802   core_clk  rst_n                                                               u_core/u_core_datapath_reset/_5_/A
path delay    5.802   core_clk  rst_n                                                               u_core/u_pix_datapath_reset/_5_/A
path delay    5.989   core_clk  rst_n                                                               u_core/u_pix_reset/_5_/A
path delay    5.991   core_clk  rst_n                                                               u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    5.992   core_clk  rst_n                                                               u_core/u_pix_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
============  ======  ========  ==================================================================  ===========================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  ==============================================================  =========================================================
Group         Slack  Launch    Startpoint                                                      Endpoint
============  =====  ========  ==============================================================  =========================================================
core_clk      0.027  core_clk  u_core/u_predictor/u_line_buf_y/u_bist/bist_address[1]$_DFF_P_  u_core/u_predictor/u_line_buf_y/u_sram/A_BIST_ADDR[1]
core_clk      0.035  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_          u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[11]
core_clk      0.036  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_          u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[9]
core_clk      0.037  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_          u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[1]
core_clk      0.038  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_          u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[23]
div_clk       0.173  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       0.175  div_clk   u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_                 u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/D
div_clk       0.175  div_clk   u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_               u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/SCD
div_clk       0.177  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_/SCD
div_clk       0.177  div_clk   u_core/u_rate/u_gearbox/stream_data[2]$_DFF_PN0_                u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/SCD
pix_clk       0.152  pix_clk   u_core/u_pixel_in/u_write/wdata[36]$_SDFF_PP0_                  u_core/u_pixel_in/u_write/wdata[11]$_DFF_P_/SCD
pix_clk       0.156  pix_clk   u_core/u_pixel_in/u_write/wdata[45]$_SDFF_PP0_                  u_core/u_pixel_in/u_write/wdata[18]$_DFF_P_/SCD
pix_clk       0.158  pix_clk   u_core/u_pixel_in/u_write/wdata[43]$_SDFF_PP0_                  u_core/u_pixel_in/u_write/wdata[62]$_SDFF_PP0_/SCD
pix_clk       0.158  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[8]$_DFFE_PN0P_    u_core/u_pixel_in/u_write/vs_prev$_DFF_PN1_/SCD
pix_clk       0.159  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[10]$_DFFE_PN0P_   u_core/u_pixel_in/u_write/waddress[5]$_DFFE_PN0P_/SCD
ring_clk      0.154  ring_clk  u_core/u_mbist/u_ring/shift[127]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[277]$_DFFE_PN0P_/SCD
ring_clk      0.158  ring_clk  u_core/u_mbist/u_ring/shift[235]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[214]$_DFFE_PN0P_/SCD
ring_clk      0.158  ring_clk  u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_/SCD
ring_clk      0.158  ring_clk  u_core/u_mbist/u_ring/shift[297]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[298]$_DFFE_PN0P_/SCD
ring_clk      0.159  ring_clk  u_core/u_mbist/u_ring/shift[278]$_DFFE_PN0P_                    u_core/u_mbist/u_ring/shift[256]$_DFFE_PN0P_/SCD
stream_clk    0.060  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                stream_data[1]
stream_clk    0.061  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                stream_data[0]
stream_clk    0.072  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                stream_data[8]
stream_clk    0.119  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                stream_data[9]
stream_clk    0.135  div_clk   u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_                stream_data[4]
asynchronous  0.252  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/RESET_B
asynchronous  0.252  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_/RESET_B
asynchronous  0.253  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/RESET_B
asynchronous  0.259  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_/RESET_B
asynchronous  0.259  div_clk   u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_                 u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_/RESET_B
============  =====  ========  ==============================================================  =========================================================

