.. written by scripts/timing_excerpts.py from the sign-off run in build/signoff/dsc_chip, not by hand

Timing of the bist mode
=======================

Sign-off timed ``dsc_chip`` in the bist mode at the slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C) corners, with extracted parasitics and propagated clocks. The run's verdict is PASS. Slacks are in ns, and a negative slack is a miss.

Worst slack per clock and path group
------------------------------------

The timer groups paths by the clock that captures them. The asynchronous group holds the recovery and removal checks, and the path delay group the paths under a max-delay bound.

==============  ==========  =============  ==========  =========  ============  =========
Clock or group  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
==============  ==========  =============  ==========  =========  ============  =========
core_clk        0.004       3.498          5.406       0.334      0.181         0.061
div_clk         6.959       7.761          8.205       0.460      0.263         0.147
pix_clk         4.080       5.564          6.361       0.083      0.272         0.155
ring_clk        6.010       11.715         14.827      0.400      0.247         0.150
stream_clk      6.407       7.853          8.669       0.749      0.278         0.076
asynchronous    3.527       5.576          6.724       0.808      0.466         0.283
path delay      0.834       4.472          6.295
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock       Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_data[47:0]     input   pix_clk     1.000  5.400   4.079       5.564          6.361       0.083      0.363         0.519
pix_de             input   pix_clk     1.000  5.400   6.873       7.306          7.529       0.809      0.783         0.775
pix_vs             input   pix_clk     1.000  5.400   6.272       6.984          7.366       1.063      0.875         0.822
ring_in            input   ring_clk    0.000  20.000  -           -              -           -          -             -
ring_load          input   ring_clk    0.000  20.000  6.010       11.715         14.827      -          -             0.257
rst_n              input   core_clk    0.000  0.000   1.696       4.677          6.295       -          -             -
ring_out           output  ring_clk    0.000  20.000  10.634      14.109         15.909      7.530      4.443         2.941
stream_data[19:0]  output  stream_clk  0.000  8.500   6.407       7.853          8.669       0.748      0.278         0.076
stream_valid       output  stream_clk  0.000  8.500   7.314       8.356          8.934       0.918      0.383         0.149
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
div_clk   0.046 of 0.566  0.042 of 0.566  0.038 of 0.566
pix_clk   0.154 of 0.500  0.119 of 0.500  0.095 of 0.500
ring_clk  0.229 of 1.200  0.149 of 1.200  0.124 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  =====  ========  ================================================================  ===========================================================
Group         Slack  Launch    Startpoint                                                        Endpoint
============  =====  ========  ================================================================  ===========================================================
core_clk      0.004  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[68]$_DFF_P_/D
core_clk      0.004  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[59]$_DFF_P_/D
core_clk      0.005  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[77]$_DFF_P_/D
core_clk      0.019  core_clk  u_core/u_ich/pending_move$_DFFE_PP_                               u_core/u_ich/g_double.g_pixel[0].held_error[69]$_DFFE_PP_/D
core_clk      0.020  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[63]$_DFF_P_/D
div_clk       6.959  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       6.981  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_address[0]$_DFF_P_     u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/SCD
div_clk       6.989  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       6.993  core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       6.993  core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
pix_clk       4.080  pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       4.317  pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       4.507  pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       4.839  pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       5.691  pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      6.010  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      6.034  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      6.054  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      6.068  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      6.070  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    6.407  div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    6.448  div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    6.603  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    6.604  div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    6.704  div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  3.527  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  3.723  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  3.723  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  3.724  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  3.724  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[3]$_DFFE_PN0P_/RESET_B
path delay    0.834  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    1.696  core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    1.948  core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    1.948  core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    2.001  core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  =====  ========  ================================================================  ===========================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                         Endpoint
============  =====  ========  =================================================  ==============================================================================
core_clk      0.334  core_clk  u_core/u_rate/u_packer_y/wdata[23]$_DFF_P_         u_core/u_rate/u_ss_fifo_y/u_sram/A_DIN[23]
core_clk      0.353  core_clk  u_core/u_predictor/u_fetch/luma_word[7]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[7]
core_clk      0.362  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_   u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
core_clk      0.367  core_clk  u_core/u_predictor/u_fetch/luma_word[4]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[4]
core_clk      0.368  core_clk  u_core/u_rate/u_packer_cg/wdata[25]$_DFF_P_        u_core/u_rate/u_ss_fifo_cg/u_sram/A_DIN[25]
div_clk       0.460  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.469  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.510  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_/SCD
div_clk       0.512  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_/SCD
div_clk       0.518  div_clk   u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/SCD
pix_clk       0.083  pix_clk   pix_data[6]                                        u_core/u_pixel_in/u_write/data_q[6]$_DFF_P_/D
pix_clk       0.099  pix_clk   pix_data[7]                                        u_core/u_pixel_in/u_write/data_q[7]$_DFF_P_/D
pix_clk       0.196  pix_clk   pix_data[30]                                       u_core/u_pixel_in/u_write/data_q[30]$_DFF_P_/D
pix_clk       0.207  pix_clk   pix_data[26]                                       u_core/u_pixel_in/u_write/data_q[26]$_DFF_P_/D
pix_clk       0.227  pix_clk   pix_data[2]                                        u_core/u_pixel_in/u_write/data_q[2]$_DFF_P_/D
ring_clk      0.400  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.409  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.445  ring_clk  u_core/u_mbist/u_ring/shift[302]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[112]$_DFFE_PN0P_/SCD
ring_clk      0.470  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_     u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
ring_clk      0.475  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_              u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
stream_clk    0.749  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_   stream_data[8]
stream_clk    0.850  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_  stream_data[11]
stream_clk    0.856  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_   stream_data[9]
stream_clk    0.875  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_  stream_data[10]
stream_clk    0.905  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_   stream_data[0]
asynchronous  0.808  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_    u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.808  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_    u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.810  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_    u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.843  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_             u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
asynchronous  0.843  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_             u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
============  =====  ========  =================================================  ==============================================================================

Setup, typical corner
~~~~~~~~~~~~~~~~~~~~~

============  ======  ========  ================================================================  =========================================================
Group         Slack   Launch    Startpoint                                                        Endpoint
============  ======  ========  ================================================================  =========================================================
core_clk      3.498   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[65]$_DFFE_PP_/D
core_clk      3.501   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[69]$_DFFE_PP_/D
core_clk      3.502   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[66]$_DFFE_PP_/D
core_clk      3.505   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[68]$_DFFE_PP_/D
core_clk      3.508   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_quant/left[4]$_DFF_P_/D
div_clk       7.761   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.779   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       7.779   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       7.797   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.797   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_address[0]$_DFF_P_     u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/SCD
pix_clk       5.564   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       5.689   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       5.805   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.004   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       6.551   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      11.715  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      11.738  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      11.749  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      11.757  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      11.758  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    7.853   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    7.881   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    7.960   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    7.975   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.031   div_clk   u_core/u_rate/u_gearbox/stream_data[19]$_DFF_PN0_                 stream_data[19]
asynchronous  5.576   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  5.658   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  5.658   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  5.659   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  5.659   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
path delay    4.472   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    4.677   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    4.824   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    4.824   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    4.850   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  =========================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.181  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_                        u_core/u_pixel_in/u_in_fifo_lo/rdata[28]$_DFF_P_/SCD
core_clk      0.206  div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                        u_core/u_rate/u_gearbox/bits[24]$_DFFE_PN0P_/SCD
core_clk      0.211  div_clk   u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_                        u_core/u_rate/u_gearbox/bits[23]$_DFFE_PN0P_/SCD
core_clk      0.221  div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                        u_core/u_rate/u_gearbox/hold_data[4]$_DFFE_PN0P_/SCD
core_clk      0.232  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_                        u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
div_clk       0.263  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.268  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.299  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_/SCD
div_clk       0.304  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
div_clk       0.304  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_/SCD
pix_clk       0.272  pix_clk   u_core/u_pixel_in/u_write/cfg_copy$_DFF_PN0_                            u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/q$_DFF_PN0_/SCD
pix_clk       0.278  pix_clk   u_core/u_pixel_in/u_write/waddress[7]$_DFFE_PN0P_                       u_core/u_pixel_in/u_write/write_gray[1]$_DFF_PN0_/SCD
pix_clk       0.279  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[8]$_DFF_PN0_  u_core/u_pixel_in/u_write/u_read_pointer_sync/q[8]$_DFF_PN0_/D
pix_clk       0.280  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[7]$_DFFE_PN0P_            u_core/u_pixel_in/u_write/shadow_slice_height[5]$_DFFE_PN1P_/SCD
pix_clk       0.281  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/q[6]$_DFF_PN0_            u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[7]$_DFF_PN0_/SCD
ring_clk      0.247  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.251  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.270  ring_clk  u_core/u_mbist/u_ring/shift[302]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[112]$_DFFE_PN0P_/SCD
ring_clk      0.273  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_                          u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
ring_clk      0.274  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_                                   u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
stream_clk    0.278  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                        stream_data[8]
stream_clk    0.335  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       stream_data[11]
stream_clk    0.346  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                        stream_data[9]
stream_clk    0.349  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_                       stream_data[10]
stream_clk    0.371  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        stream_data[0]
asynchronous  0.466  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.466  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.468  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.480  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
asynchronous  0.481  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
============  =====  ========  ======================================================================  ==============================================================================

Setup, fast corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  ================================================================  =========================================================
Group         Slack   Launch    Startpoint                                                        Endpoint
============  ======  ========  ================================================================  =========================================================
core_clk      5.406   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[65]$_DFFE_PP_/D
core_clk      5.408   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[69]$_DFFE_PP_/D
core_clk      5.409   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[41]$_DFFE_PP_/D
core_clk      5.409   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[40]$_DFFE_PP_/D
core_clk      5.409   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[66]$_DFFE_PP_/D
div_clk       8.205   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       8.214   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       8.214   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       8.235   core_clk  u_core/u_rate/u_gearbox/bits[3]$_DFFE_PN0P_                       u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_/SCD
div_clk       8.236   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/D
pix_clk       6.361   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       6.432   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       6.510   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.636   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       7.002   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      14.827  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      14.845  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      14.852  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      14.857  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      14.858  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    8.669   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    8.690   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    8.721   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.724   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    8.751   div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  6.724   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  6.785   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  6.786   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  6.787   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  6.787   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
path delay    6.295   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    6.373   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    6.404   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    6.404   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    6.428   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  =========================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.061  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_                        u_core/u_pixel_in/u_in_fifo_lo/rdata[28]$_DFF_P_/SCD
core_clk      0.081  div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                        u_core/u_rate/u_gearbox/bits[24]$_DFFE_PN0P_/SCD
core_clk      0.085  div_clk   u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_                        u_core/u_rate/u_gearbox/bits[23]$_DFFE_PN0P_/SCD
core_clk      0.089  div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                        u_core/u_rate/u_gearbox/hold_data[4]$_DFFE_PN0P_/SCD
core_clk      0.109  core_clk  u_core/u_pixel_in/u_in_fifo_lo/rdata[26]$_DFF_P_                        u_core/u_pixel_in/u_in_fifo_lo/rdata[27]$_DFF_P_/SCD
div_clk       0.147  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.150  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.175  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_/SCD
div_clk       0.177  div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[19]$_DFF_PN0_/SCD
div_clk       0.179  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
pix_clk       0.155  pix_clk   u_core/u_pixel_in/u_write/cfg_copy$_DFF_PN0_                            u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/q$_DFF_PN0_/SCD
pix_clk       0.161  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[7]$_DFFE_PN0P_            u_core/u_pixel_in/u_write/shadow_slice_height[5]$_DFFE_PN1P_/SCD
pix_clk       0.161  pix_clk   u_core/u_pixel_in/u_write/u_cfg_sync/toggle_seen$_DFF_PN0_              u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/first_stage$_DFF_PN0_/SCD
pix_clk       0.162  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/q[6]$_DFF_PN0_            u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[7]$_DFF_PN0_/SCD
pix_clk       0.164  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[8]$_DFF_PN0_  u_core/u_pixel_in/u_write/u_read_pointer_sync/q[8]$_DFF_PN0_/D
ring_clk      0.150  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.152  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.156  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_                          u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
ring_clk      0.156  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_                                   u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
ring_clk      0.163  ring_clk  u_core/u_mbist/u_ring/shift[34]$_DFFE_PN0P_                             u_core/u_mbist/u_ring/shift[37]$_DFFE_PN0P_/SCD
stream_clk    0.076  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                        stream_data[8]
stream_clk    0.110  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       stream_data[11]
stream_clk    0.118  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_                       stream_data[10]
stream_clk    0.123  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                        stream_data[9]
stream_clk    0.131  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        stream_data[0]
asynchronous  0.283  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.284  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.285  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.287  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
asynchronous  0.287  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
============  =====  ========  ======================================================================  ==============================================================================

