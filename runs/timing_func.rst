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
core_clk        0.004       3.498          5.406       0.333      0.165         0.059
div_clk         7.261       7.918          8.282       0.444      0.278         0.158
pix_clk         4.082       5.568          6.365       0.082      0.272         0.155
ring_clk        6.002       11.710         14.825      0.400      0.246         0.150
stream_clk      6.456       7.888          8.691       0.683      0.239         0.054
asynchronous    3.528       5.576          6.724       0.808      0.466         0.283
path delay      0.834       4.472          6.295
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock       Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_data[47:0]     input   pix_clk     1.000  5.400   4.083       5.568          6.365       0.082      0.359         0.526
pix_de             input   pix_clk     1.000  5.400   6.877       7.311          7.533       0.804      0.777         0.770
pix_vs             input   pix_clk     1.000  5.400   6.274       6.988          7.370       1.060      0.871         0.818
ring_in            input   ring_clk    0.000  20.000  -           -              -           -          -             -
ring_load          input   ring_clk    0.000  20.000  6.002       11.711         14.825      -          -             0.260
rst_n              input   core_clk    0.000  0.000   1.697       4.677          6.295       -          -             -
ring_out           output  ring_clk    0.000  20.000  10.634      14.109         15.909      7.530      4.443         2.941
stream_data[19:0]  output  stream_clk  0.000  8.500   6.456       7.889          8.691       0.683      0.239         0.054
stream_valid       output  stream_clk  0.000  8.500   7.308       8.359          8.942       0.894      0.364         0.133
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
div_clk   0.049 of 0.566  0.032 of 0.566  0.022 of 0.566
pix_clk   0.152 of 0.500  0.118 of 0.500  0.094 of 0.500
ring_clk  0.230 of 1.200  0.150 of 1.200  0.125 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  =====  ========  ================================================================  =========================================================
Group         Slack  Launch    Startpoint                                                        Endpoint
============  =====  ========  ================================================================  =========================================================
core_clk      0.004  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[68]$_DFF_P_/D
core_clk      0.004  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[59]$_DFF_P_/D
core_clk      0.005  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[77]$_DFF_P_/D
core_clk      0.020  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[63]$_DFF_P_/D
core_clk      0.020  core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[54]$_DFF_P_/D
div_clk       7.261  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.318  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.336  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/element_q[1]$_DFF_P_           u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_/SCD
div_clk       7.341  core_clk  u_core/u_rate/u_gearbox/bits[54]$_DFFE_PN0P_                      u_core/u_rate/u_gearbox/phase$_DFF_PN0_/SCD
div_clk       7.344  core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
pix_clk       4.082  pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       4.321  pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       4.510  pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       4.828  pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       5.689  pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      6.002  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      6.027  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      6.046  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      6.061  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      6.062  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    6.456  div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    6.471  div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    6.552  div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    6.612  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    6.701  div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  3.528  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  3.687  core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[3]$_DFFE_PN0P_/RESET_B
path delay    0.834  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    1.697  core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    1.948  core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    1.948  core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    2.001  core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  =====  ========  ================================================================  =========================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                         Endpoint
============  =====  ========  =================================================  ==============================================================================
core_clk      0.333  core_clk  u_core/u_rate/u_packer_y/wdata[23]$_DFF_P_         u_core/u_rate/u_ss_fifo_y/u_sram/A_DIN[23]
core_clk      0.353  core_clk  u_core/u_predictor/u_fetch/luma_word[7]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[7]
core_clk      0.362  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_   u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
core_clk      0.367  core_clk  u_core/u_predictor/u_fetch/luma_word[4]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[4]
core_clk      0.368  core_clk  u_core/u_rate/u_packer_cg/wdata[25]$_DFF_P_        u_core/u_rate/u_ss_fifo_cg/u_sram/A_DIN[25]
div_clk       0.444  core_clk  u_core/u_rate/u_gearbox/hold_data[7]$_DFFE_PN0P_   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/D
div_clk       0.447  core_clk  u_core/u_rate/u_gearbox/hold_data[6]$_DFFE_PN0P_   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_/D
div_clk       0.479  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.479  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.482  core_clk  u_core/u_rate/u_gearbox/hold_data[13]$_DFFE_PN0P_  u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/D
pix_clk       0.082  pix_clk   pix_data[6]                                        u_core/u_pixel_in/u_write/data_q[6]$_DFF_P_/D
pix_clk       0.096  pix_clk   pix_data[7]                                        u_core/u_pixel_in/u_write/data_q[7]$_DFF_P_/D
pix_clk       0.191  pix_clk   pix_data[30]                                       u_core/u_pixel_in/u_write/data_q[30]$_DFF_P_/D
pix_clk       0.204  pix_clk   pix_data[26]                                       u_core/u_pixel_in/u_write/data_q[26]$_DFF_P_/D
pix_clk       0.232  pix_clk   pix_data[4]                                        u_core/u_pixel_in/u_write/data_q[4]$_DFF_P_/D
ring_clk      0.400  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.409  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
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
core_clk      3.498   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[65]$_DFFE_PP_/D
core_clk      3.501   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[69]$_DFFE_PP_/D
core_clk      3.502   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[66]$_DFFE_PP_/D
core_clk      3.505   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_ich/pending_pixels[68]$_DFFE_PP_/D
core_clk      3.508   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_quant/left[4]$_DFF_P_/D
div_clk       7.918   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.959   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.960   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       7.960   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       7.963   core_clk  u_core/u_rate/u_gearbox/bits[72]$_DFFE_PN0P_                      u_core/u_rate/u_gearbox/stream_data[2]$_DFF_PN0_/SCD
pix_clk       5.568   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       5.694   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       5.809   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.000   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       6.553   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      11.710  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      11.734  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      11.745  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      11.752  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      11.754  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    7.888   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    7.894   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    7.936   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    7.983   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.056   div_clk   u_core/u_rate/u_gearbox/stream_data[19]$_DFF_PN0_                 stream_data[19]
asynchronous  5.576   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  5.630   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  5.630   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  5.630   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  5.631   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
path delay    4.472   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    4.677   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    4.824   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    4.824   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    4.849   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  =========================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.165  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_REN
core_clk      0.177  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_MEN
core_clk      0.225  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_MEN
core_clk      0.226  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
core_clk      0.233  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_                        u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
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
ring_clk      0.246  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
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
div_clk       8.282   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       8.304   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       8.304   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       8.307   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/D
div_clk       8.307   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/SCD
pix_clk       6.365   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       6.437   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       6.514   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.635   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       7.004   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      14.825  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      14.843  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      14.850  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      14.855  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      14.856  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    8.691   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    8.694   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    8.711   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    8.725   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.754   div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  6.724   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  6.763   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  6.764   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  6.765   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  6.766   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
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
core_clk      0.059  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_REN
core_clk      0.063  core_clk  u_core/u_pixel_in/u_read/renable$_DFF_PN0_                              u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_MEN
core_clk      0.122  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
core_clk      0.122  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_MEN
core_clk      0.124  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/background_q[1]$_DFF_P_              u_core/u_rate/u_rate_buf_hi/u_sram/A_BIST_DIN[12]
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

