.. written by scripts/timing_excerpts.py from the sign-off run in build/signoff/dsc_chip, not by hand

Timing of the func mode
=======================

Sign-off timed ``dsc_chip`` in the func mode at the slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C) corners, with extracted parasitics and propagated clocks. The run's verdict is FAIL. Slacks are in ns, and a negative slack is a miss.

Worst slack per clock and path group
------------------------------------

The timer groups paths by the clock that captures them. The asynchronous group holds the recovery and removal checks, and the path delay group the paths under a max-delay bound.

==============  ==========  =============  ==========  =========  ============  =========
Clock or group  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
==============  ==========  =============  ==========  =========  ============  =========
core_clk        0.006       3.497          5.406       0.333      0.165         0.059
div_clk         7.261       7.917          8.282       0.444      0.278         0.158
pix_clk         4.076       5.564          6.363       0.085      0.272         0.155
ring_clk        6.001       11.709         14.825      0.400      0.247         0.150
stream_clk      6.471       7.894          8.691       0.683      0.239         0.054
asynchronous    3.527       5.576          6.724       0.808      0.466         0.283
path delay      0.827       4.468          6.295
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock       Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_data[47:0]     input   pix_clk     1.000  5.400   4.076       5.565          6.363       0.085      0.361         0.518
pix_de             input   pix_clk     1.000  5.400   6.876       7.310          7.533       0.805      0.778         0.771
pix_vs             input   pix_clk     1.000  5.400   6.274       6.987          7.369       1.061      0.872         0.818
ring_in            input   ring_clk    0.000  20.000  -           -              -           -          -             -
ring_load          input   ring_clk    0.000  20.000  6.001       11.709         14.825      -          -             0.258
rst_n              input   core_clk    0.000  0.000   1.696       4.677          6.295       -          -             -
ring_out           output  ring_clk    0.000  20.000  10.629      14.105         15.908      7.534      4.445         2.943
stream_data[19:0]  output  stream_clk  0.000  8.500   6.470       7.894          8.691       0.683      0.239         0.054
stream_valid       output  stream_clk  0.000  8.500   7.308       8.359          8.942       0.894      0.364         0.133
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
div_clk   0.049 of 0.566  0.032 of 0.566  0.022 of 0.566
pix_clk   0.151 of 0.500  0.117 of 0.500  0.094 of 0.500
ring_clk  0.229 of 1.200  0.150 of 1.200  0.124 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  =====  ========  ==================================================================  ===========================================================
Group         Slack  Launch    Startpoint                                                          Endpoint
============  =====  ========  ==================================================================  ===========================================================
core_clk      0.006  core_clk  u_core/u_quant/g_group[1].g_component[0].scaled_signed[10]$_DFF_P_  u_core/u_quant/left[68]$_DFF_P_/D
core_clk      0.006  core_clk  u_core/u_quant/g_group[1].g_component[0].scaled_signed[10]$_DFF_P_  u_core/u_quant/left[59]$_DFF_P_/D
core_clk      0.006  core_clk  u_core/u_quant/g_group[1].g_component[0].scaled_signed[10]$_DFF_P_  u_core/u_quant/left[77]$_DFF_P_/D
core_clk      0.020  core_clk  u_core/u_ich/pending_move$_DFFE_PP_                                 u_core/u_ich/g_double.g_pixel[0].held_error[69]$_DFFE_PP_/D
core_clk      0.022  core_clk  u_core/u_quant/g_group[1].g_component[0].scaled_signed[10]$_DFF_P_  u_core/u_quant/left[63]$_DFF_P_/D
div_clk       7.261  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_       u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.314  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_           u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.335  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/element_q[1]$_DFF_P_             u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_/SCD
div_clk       7.341  core_clk  u_core/u_rate/u_gearbox/bits[54]$_DFFE_PN0P_                        u_core/u_rate/u_gearbox/phase$_DFF_PN0_/SCD
div_clk       7.344  core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                    u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
pix_clk       4.076  pix_clk   pix_data[14]                                                        u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       4.319  pix_clk   pix_data[1]                                                         u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       4.510  pix_clk   pix_data[11]                                                        u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       4.846  pix_clk   pix_data[13]                                                        u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       5.697  pix_clk   pix_data[38]                                                        u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      6.001  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      6.026  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      6.045  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      6.060  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      6.061  ring_clk  ring_load                                                           u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    6.471  div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                    stream_data[6]
stream_clk    6.476  div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                   stream_data[16]
stream_clk    6.552  div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                    stream_data[7]
stream_clk    6.631  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                   stream_data[14]
stream_clk    6.701  div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                    stream_data[3]
asynchronous  3.527  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                             u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                             u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                             u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                             u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  3.688  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                             u_core/u_mbist/u_bist_ctrl/address[3]$_DFFE_PN0P_/RESET_B
path delay    0.827  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_    u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    1.696  core_clk  rst_n                                                               u_core/u_div_datapath_reset/_5_/A
path delay    1.930  core_clk  rst_n                                                               u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    1.930  core_clk  rst_n                                                               u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    2.001  core_clk  rst_n                                                               u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  =====  ========  ==================================================================  ===========================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                         Endpoint
============  =====  ========  =================================================  ==============================================================================
core_clk      0.333  core_clk  u_core/u_rate/u_packer_y/wdata[23]$_DFF_P_         u_core/u_rate/u_ss_fifo_y/u_sram/A_DIN[23]
core_clk      0.348  core_clk  u_core/u_predictor/u_fetch/luma_word[7]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[7]
core_clk      0.355  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_   u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
core_clk      0.361  core_clk  u_core/u_predictor/u_fetch/luma_word[4]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[4]
core_clk      0.368  core_clk  u_core/u_predictor/u_fetch/luma_word[2]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[2]
div_clk       0.444  core_clk  u_core/u_rate/u_gearbox/hold_data[7]$_DFFE_PN0P_   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/D
div_clk       0.447  core_clk  u_core/u_rate/u_gearbox/hold_data[6]$_DFFE_PN0P_   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_/D
div_clk       0.479  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.479  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.483  core_clk  u_core/u_rate/u_gearbox/hold_data[13]$_DFFE_PN0P_  u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/D
pix_clk       0.085  pix_clk   pix_data[6]                                        u_core/u_pixel_in/u_write/data_q[6]$_DFF_P_/D
pix_clk       0.096  pix_clk   pix_data[7]                                        u_core/u_pixel_in/u_write/data_q[7]$_DFF_P_/D
pix_clk       0.191  pix_clk   pix_data[30]                                       u_core/u_pixel_in/u_write/data_q[30]$_DFF_P_/D
pix_clk       0.205  pix_clk   pix_data[26]                                       u_core/u_pixel_in/u_write/data_q[26]$_DFF_P_/D
pix_clk       0.230  pix_clk   pix_data[4]                                        u_core/u_pixel_in/u_write/data_q[4]$_DFF_P_/D
ring_clk      0.400  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.410  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.445  ring_clk  u_core/u_mbist/u_ring/shift[302]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[112]$_DFFE_PN0P_/SCD
ring_clk      0.470  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_     u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
ring_clk      0.475  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_              u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
stream_clk    0.683  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_   stream_data[8]
stream_clk    0.784  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_   stream_data[9]
stream_clk    0.794  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_  stream_data[11]
stream_clk    0.810  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_  stream_data[10]
stream_clk    0.845  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_   stream_data[0]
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
core_clk      3.497   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[65]$_DFFE_PP_/D
core_clk      3.501   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[69]$_DFFE_PP_/D
core_clk      3.501   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[66]$_DFFE_PP_/D
core_clk      3.504   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[68]$_DFFE_PP_/D
core_clk      3.507   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_quant/left[4]$_DFF_P_/D
div_clk       7.917   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.957   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.960   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       7.960   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       7.963   core_clk  u_core/u_rate/u_gearbox/bits[72]$_DFFE_PN0P_                      u_core/u_rate/u_gearbox/stream_data[2]$_DFF_PN0_/SCD
pix_clk       5.564   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       5.693   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       5.809   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.011   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       6.557   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      11.709  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      11.733  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      11.744  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      11.751  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      11.753  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    7.894   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    7.899   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    7.936   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    7.994   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.056   div_clk   u_core/u_rate/u_gearbox/stream_data[19]$_DFF_PN0_                 stream_data[19]
asynchronous  5.576   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  5.630   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  5.630   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  5.631   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  5.631   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
path delay    4.468   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    4.677   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    4.814   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    4.815   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    4.849   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  =========================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.165  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_REN
core_clk      0.176  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_MEN
core_clk      0.226  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_MEN
core_clk      0.226  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
core_clk      0.227  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_                        u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
div_clk       0.278  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.278  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.292  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/SCD
div_clk       0.300  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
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
stream_clk    0.239  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                        stream_data[8]
stream_clk    0.300  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                        stream_data[9]
stream_clk    0.303  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       stream_data[11]
stream_clk    0.311  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_                       stream_data[10]
stream_clk    0.333  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        stream_data[0]
asynchronous  0.466  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.466  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.468  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.481  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
asynchronous  0.481  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
============  =====  ========  ======================================================================  ==============================================================================

Setup, fast corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  ================================================================  =========================================================
Group         Slack   Launch    Startpoint                                                        Endpoint
============  ======  ========  ================================================================  =========================================================
core_clk      5.406   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[65]$_DFFE_PP_/D
core_clk      5.407   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[69]$_DFFE_PP_/D
core_clk      5.408   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[41]$_DFFE_PP_/D
core_clk      5.409   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[40]$_DFFE_PP_/D
core_clk      5.409   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[66]$_DFFE_PP_/D
div_clk       8.282   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       8.304   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       8.304   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       8.306   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/D
div_clk       8.306   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/SCD
pix_clk       6.363   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       6.436   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       6.514   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.643   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       7.007   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      14.825  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      14.843  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      14.850  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      14.855  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      14.856  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    8.691   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    8.700   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    8.711   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    8.731   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.754   div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  6.724   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  6.763   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  6.764   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  6.765   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  6.766   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
path delay    6.295   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    6.371   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    6.398   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    6.399   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    6.428   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  =========================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.059  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_REN
core_clk      0.062  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_MEN
core_clk      0.122  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
core_clk      0.122  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_MEN
core_clk      0.130  core_clk  u_core/u_predictor/u_line_buf_cg/u_bist/bist_address[5]$_DFF_P_         u_core/u_predictor/u_line_buf_cg/u_sram/A_BIST_ADDR[5]
div_clk       0.158  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.158  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.170  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/SCD
div_clk       0.176  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
div_clk       0.179  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_/SCD
pix_clk       0.155  pix_clk   u_core/u_pixel_in/u_write/cfg_copy$_DFF_PN0_                            u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/q$_DFF_PN0_/SCD
pix_clk       0.161  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[7]$_DFFE_PN0P_            u_core/u_pixel_in/u_write/shadow_slice_height[5]$_DFFE_PN1P_/SCD
pix_clk       0.161  pix_clk   u_core/u_pixel_in/u_write/u_cfg_sync/toggle_seen$_DFF_PN0_              u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/first_stage$_DFF_PN0_/SCD
pix_clk       0.162  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/q[6]$_DFF_PN0_            u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[7]$_DFF_PN0_/SCD
pix_clk       0.164  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[8]$_DFF_PN0_  u_core/u_pixel_in/u_write/u_read_pointer_sync/q[8]$_DFF_PN0_/D
ring_clk      0.150  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.152  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.156  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_                          u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
ring_clk      0.156  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_                                   u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
ring_clk      0.162  ring_clk  u_core/u_mbist/u_ring/shift[34]$_DFFE_PN0P_                             u_core/u_mbist/u_ring/shift[37]$_DFFE_PN0P_/SCD
stream_clk    0.054  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                        stream_data[8]
stream_clk    0.092  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       stream_data[11]
stream_clk    0.096  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                        stream_data[9]
stream_clk    0.096  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_                       stream_data[10]
stream_clk    0.108  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        stream_data[0]
asynchronous  0.283  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.284  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.285  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.287  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
asynchronous  0.287  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
============  =====  ========  ======================================================================  ==============================================================================

