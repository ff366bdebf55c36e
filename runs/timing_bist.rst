.. written by scripts/timing_excerpts.py from the sign-off run in build/signoff/timing, not by hand

Timing of the bist mode
=======================

Sign-off timed ``dsc_chip`` in the bist mode at the slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C) corners, with extracted parasitics and propagated clocks. The run's verdict is PARTIAL. Slacks are in ns, and a negative slack is a miss.

Worst slack per clock and path group
------------------------------------

The timer groups paths by the clock that captures them. The asynchronous group holds the recovery and removal checks, and the path delay group the paths under a max-delay bound.

==============  ==========  =============  ==========  =========  ============  =========
Clock or group  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
==============  ==========  =============  ==========  =========  ============  =========
core_clk        -0.255      3.444          5.406       0.333      0.227         0.123
div_clk         7.260       7.917          8.281       0.445      0.270         0.158
pix_clk         4.112       5.582          6.372       0.061      0.266         0.149
ring_clk        5.888       11.643         14.788      0.400      0.247         0.151
stream_clk      6.304       7.801          8.642       0.683      0.239         0.054
asynchronous    3.527       5.576          6.724       0.807      0.465         0.283
path delay      0.803       4.455          6.299
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock       Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_data[47:0]     input   pix_clk     1.000  5.400   4.112       5.582          6.372       0.061      0.347         0.532
pix_de             input   pix_clk     1.000  5.400   6.894       7.319          7.538       0.786      0.769         0.765
pix_vs             input   pix_clk     1.000  5.400   6.233       6.947          7.333       1.104      0.914         0.857
ring_in            input   ring_clk    0.000  20.000  -           -              -           -          -             -
ring_load          input   ring_clk    0.000  20.000  5.888       11.643         14.788      -          -             0.256
rst_n              input   core_clk    0.000  0.000   1.704       4.681          6.299       -          -             -
ring_out           output  ring_clk    0.000  20.000  10.641      14.112         15.912      7.524      4.440         2.939
stream_data[19:0]  output  stream_clk  0.000  8.500   6.304       7.801          8.642       0.683      0.239         0.054
stream_valid       output  stream_clk  0.000  8.500   7.308       8.359          8.942       0.894      0.364         0.133
=================  ======  ==========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
div_clk   0.037 of 0.566  0.025 of 0.566  0.019 of 0.566
pix_clk   0.122 of 0.500  0.079 of 0.500  0.059 of 0.500
ring_clk  0.228 of 1.200  0.149 of 1.200  0.124 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  ================================================================  ===========================================================
Group         Slack   Launch    Startpoint                                                        Endpoint
============  ======  ========  ================================================================  ===========================================================
core_clk      -0.255  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[31]$_DFF_P_           u_core/u_quant/left[70]$_DFF_P_/D
core_clk      -0.255  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[31]$_DFF_P_           u_core/u_quant/left[79]$_DFF_P_/D
core_clk      -0.255  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[31]$_DFF_P_           u_core/u_quant/left[61]$_DFF_P_/D
core_clk      -0.167  core_clk  u_core/u_ich/pending_move$_DFFE_PP_                               u_core/u_ich/g_double.g_pixel[0].held_error[69]$_DFFE_PP_/D
core_clk      -0.152  core_clk  u_core/u_quant/g_pixel[2].held_under_choice[31]$_DFF_P_           u_core/u_quant/left[68]$_DFF_P_/D
div_clk       7.260   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.313   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.340   core_clk  u_core/u_rate/u_gearbox/bits[54]$_DFFE_PN0P_                      u_core/u_rate/u_gearbox/phase$_DFF_PN0_/SCD
div_clk       7.343   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       7.343   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
pix_clk       4.112   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       4.331   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       4.535   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       4.856   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       5.547   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      5.888   ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      5.913   ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      5.932   ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      5.946   ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      5.948   ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    6.304   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    6.390   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    6.545   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    6.605   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    6.725   div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  3.527   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  3.672   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  3.672   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  3.672   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  3.672   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[3]$_DFFE_PN0P_/RESET_B
path delay    0.803   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    1.704   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    1.938   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    1.938   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    2.047   core_clk  rst_n                                                             u_core/u_pix_datapath_reset/_5_/A
============  ======  ========  ================================================================  ===========================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                         Endpoint
============  =====  ========  =================================================  ==============================================================================
core_clk      0.333  core_clk  u_core/u_rate/u_packer_y/wdata[23]$_DFF_P_         u_core/u_rate/u_ss_fifo_y/u_sram/A_DIN[23]
core_clk      0.342  core_clk  u_core/u_predictor/u_fetch/luma_word[7]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[7]
core_clk      0.355  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_   u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
core_clk      0.359  core_clk  u_core/u_predictor/u_fetch/luma_word[4]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[4]
core_clk      0.366  core_clk  u_core/u_predictor/u_fetch/luma_word[2]$_DFF_P_    u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[2]
div_clk       0.445  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
div_clk       0.445  core_clk  u_core/u_rate/u_gearbox/hold_data[7]$_DFFE_PN0P_   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/D
div_clk       0.448  core_clk  u_core/u_rate/u_gearbox/hold_data[6]$_DFFE_PN0P_   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_/D
div_clk       0.468  core_clk  u_core/u_rate/u_gearbox/hold_data[16]$_DFFE_PN0P_  u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_/D
div_clk       0.479  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_  u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
pix_clk       0.061  pix_clk   pix_data[6]                                        u_core/u_pixel_in/u_write/data_q[6]$_DFF_P_/D
pix_clk       0.106  pix_clk   pix_data[7]                                        u_core/u_pixel_in/u_write/data_q[7]$_DFF_P_/D
pix_clk       0.210  pix_clk   pix_data[30]                                       u_core/u_pixel_in/u_write/data_q[30]$_DFF_P_/D
pix_clk       0.229  pix_clk   pix_data[28]                                       u_core/u_pixel_in/u_write/data_q[28]$_DFF_P_/D
pix_clk       0.239  pix_clk   pix_data[26]                                       u_core/u_pixel_in/u_write/data_q[26]$_DFF_P_/D
ring_clk      0.400  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.410  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.446  ring_clk  u_core/u_mbist/u_ring/shift[302]$_DFFE_PN0P_       u_core/u_mbist/u_ring/shift[112]$_DFFE_PN0P_/SCD
ring_clk      0.472  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_              u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
ring_clk      0.478  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_     u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
stream_clk    0.683  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_   stream_data[8]
stream_clk    0.784  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_   stream_data[9]
stream_clk    0.810  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_  stream_data[10]
stream_clk    0.845  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_   stream_data[0]
stream_clk    0.868  div_clk   u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_  stream_data[12]
asynchronous  0.807  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_    u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.807  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_    u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.809  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_    u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.842  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_             u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
asynchronous  0.842  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_             u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
============  =====  ========  =================================================  ==============================================================================

Setup, typical corner
~~~~~~~~~~~~~~~~~~~~~

============  ======  ========  ================================================================  ===========================================================
Group         Slack   Launch    Startpoint                                                        Endpoint
============  ======  ========  ================================================================  ===========================================================
core_clk      3.444   core_clk  u_core/u_ich/pending_move$_DFFE_PP_                               u_core/u_ich/g_double.g_pixel[0].held_error[69]$_DFFE_PP_/D
core_clk      3.472   core_clk  u_core/u_ich/pending_move$_DFFE_PP_                               u_core/u_ich/g_double.g_pixel[1].held_error[71]$_DFFE_PP_/D
core_clk      3.476   core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[70]$_DFF_P_/D
core_clk      3.476   core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[61]$_DFF_P_/D
core_clk      3.476   core_clk  u_core/u_quant/g_pixel[0].held_over_choice[10]$_DFF_P_            u_core/u_quant/left[79]$_DFF_P_/D
div_clk       7.917   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       7.956   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_invert$_DFF_P_         u_core/u_rate/u_gearbox/stream_valid$_DFF_PN0_/SCD
div_clk       7.959   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       7.959   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       7.962   core_clk  u_core/u_rate/u_gearbox/bits[72]$_DFFE_PN0P_                      u_core/u_rate/u_gearbox/stream_data[2]$_DFF_PN0_/SCD
pix_clk       5.582   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       5.697   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       5.823   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.017   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       6.458   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      11.643  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      11.667  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      11.678  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      11.685  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      11.687  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    7.801   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    7.858   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    7.952   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    7.966   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    8.056   div_clk   u_core/u_rate/u_gearbox/stream_data[19]$_DFF_PN0_                 stream_data[19]
asynchronous  5.576   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  5.619   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  5.620   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  5.620   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
asynchronous  5.620   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
path delay    4.455   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    4.681   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    4.819   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    4.819   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    4.897   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  ===========================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.227  core_clk  u_core/u_predictor/u_fetch/luma_word[17]$_DFF_P_                        u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[17]
core_clk      0.231  core_clk  u_core/u_predictor/u_fetch/luma_word[7]$_DFF_P_                         u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[7]
core_clk      0.241  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_MEN
core_clk      0.241  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
core_clk      0.245  core_clk  u_core/u_predictor/u_fetch/luma_word[2]$_DFF_P_                         u_core/u_predictor/u_line_buf_y/u_sram/A_DIN[2]
div_clk       0.270  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
div_clk       0.278  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.292  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/SCD
div_clk       0.303  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_/SCD
div_clk       0.307  div_clk   u_core/u_rate/u_gearbox/stream_data[12]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_/SCD
pix_clk       0.266  pix_clk   u_core/u_pixel_in/u_write/cfg_copy$_DFF_PN0_                            u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/q$_DFF_PN0_/SCD
pix_clk       0.277  pix_clk   u_core/u_pixel_in/u_write/u_cfg_sync/toggle_seen$_DFF_PN0_              u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/first_stage$_DFF_PN0_/SCD
pix_clk       0.278  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[8]$_DFF_PN0_  u_core/u_pixel_in/u_write/u_read_pointer_sync/q[8]$_DFF_PN0_/D
pix_clk       0.278  pix_clk   u_core/u_pixel_in/u_write/waddress[7]$_DFFE_PN0P_                       u_core/u_pixel_in/u_write/write_gray[1]$_DFF_PN0_/SCD
pix_clk       0.279  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[7]$_DFFE_PN0P_            u_core/u_pixel_in/u_write/shadow_slice_height[5]$_DFFE_PN1P_/SCD
ring_clk      0.247  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.252  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.271  ring_clk  u_core/u_mbist/u_ring/shift[302]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[112]$_DFFE_PN0P_/SCD
ring_clk      0.273  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_                                   u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
ring_clk      0.277  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_                          u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
stream_clk    0.239  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                        stream_data[8]
stream_clk    0.300  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                        stream_data[9]
stream_clk    0.311  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_                       stream_data[10]
stream_clk    0.332  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        stream_data[0]
stream_clk    0.341  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       stream_data[11]
asynchronous  0.465  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.466  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.468  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.480  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
asynchronous  0.480  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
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
core_clk      5.409   core_clk  u_core/u_quant/g_pixel[2].held_over_choice[21]$_DFF_P_            u_core/u_quant/left[4]$_DFF_P_/D
div_clk       8.281   core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/compare_element[0]$_DFF_P_     u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_/SCD
div_clk       8.303   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/D
div_clk       8.303   core_clk  u_core/u_rate/u_gearbox/hold_data[5]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[5]$_DFF_PN0_/SCD
div_clk       8.306   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/D
div_clk       8.306   core_clk  u_core/u_rate/u_gearbox/hold_data[0]$_DFFE_PN0P_                  u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_/SCD
pix_clk       6.372   pix_clk   pix_data[14]                                                      u_core/u_pixel_in/u_write/data_q[14]$_DFF_P_/D
pix_clk       6.437   pix_clk   pix_data[1]                                                       u_core/u_pixel_in/u_write/data_q[1]$_DFF_P_/D
pix_clk       6.523   pix_clk   pix_data[11]                                                      u_core/u_pixel_in/u_write/data_q[11]$_DFF_P_/D
pix_clk       6.646   pix_clk   pix_data[13]                                                      u_core/u_pixel_in/u_write/data_q[13]$_DFF_P_/D
pix_clk       6.939   pix_clk   pix_data[38]                                                      u_core/u_pixel_in/u_write/data_q[38]$_DFF_P_/D
ring_clk      14.788  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[286]$_DFFE_PN0P_/D
ring_clk      14.807  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[288]$_DFFE_PN0P_/D
ring_clk      14.814  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[289]$_DFFE_PN0P_/D
ring_clk      14.819  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[280]$_DFFE_PN0P_/D
ring_clk      14.820  ring_clk  ring_load                                                         u_core/u_mbist/u_ring/shift[290]$_DFFE_PN0P_/D
stream_clk    8.642   div_clk   u_core/u_rate/u_gearbox/stream_data[6]$_DFF_PN0_                  stream_data[6]
stream_clk    8.678   div_clk   u_core/u_rate/u_gearbox/stream_data[16]$_DFF_PN0_                 stream_data[16]
stream_clk    8.709   div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                 stream_data[14]
stream_clk    8.727   div_clk   u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_                  stream_data[7]
stream_clk    8.762   div_clk   u_core/u_rate/u_gearbox/stream_data[3]$_DFF_PN0_                  stream_data[3]
asynchronous  6.724   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/div_toggle$_DFF_PN0_/RESET_B
asynchronous  6.755   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[7]$_DFF_PN0_/RESET_B
asynchronous  6.756   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/bist_cmd[14]$_DFF_PN0_/RESET_B
asynchronous  6.757   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[4]$_DFFE_PN0P_/RESET_B
asynchronous  6.757   core_clk  u_core/u_core_reset/stages[1]$_DFF_PN0_                           u_core/u_mbist/u_bist_ctrl/address[5]$_DFFE_PN0P_/RESET_B
path delay    6.299   core_clk  rst_n                                                             u_core/u_div_datapath_reset/_5_/A
path delay    6.364   core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/bist_result[0]$_DFFE_PN0P_  u_core/u_mbist/u_ring/shift[35]$_DFFE_PN0P_/D
path delay    6.401   core_clk  rst_n                                                             u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
path delay    6.401   core_clk  rst_n                                                             u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
path delay    6.457   core_clk  rst_n                                                             u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
============  ======  ========  ================================================================  =========================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  ======================================================================  ==============================================================================
Group         Slack  Launch    Startpoint                                                              Endpoint
============  =====  ========  ======================================================================  ==============================================================================
core_clk      0.123  core_clk  u_core/u_mbist/u_bist_ctrl/bist_cmd[19]$_DFF_PN0_                       u_core/u_pixel_in/u_in_fifo_hi/u_bist/clear_q$_DFF_PN0_/D
core_clk      0.132  core_clk  u_core/u_predictor/u_line_buf_cg/u_bist/bist_address[5]$_DFF_P_         u_core/u_predictor/u_line_buf_cg/u_sram/A_BIST_ADDR[5]
core_clk      0.133  core_clk  u_core/u_rate/u_rate_buf_hi/u_bist/background_q[1]$_DFF_P_              u_core/u_rate/u_rate_buf_hi/u_sram/A_BIST_DIN[12]
core_clk      0.139  core_clk  u_core/u_mbist/u_bist_ctrl/bist_cmd[6]$_DFF_PN0_                        u_core/u_pixel_in/u_in_fifo_hi/u_bist/background_q[2]$_DFF_P_/D
core_clk      0.140  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/write_q$_DFF_PN0_                 u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
div_clk       0.158  div_clk   u_core/u_rate/u_gearbox/stream_data[15]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[13]$_DFF_PN0_/SCD
div_clk       0.158  div_clk   u_core/u_rate/u_gearbox/stream_data[18]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[17]$_DFF_PN0_/SCD
div_clk       0.170  div_clk   u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[7]$_DFF_PN0_/SCD
div_clk       0.179  div_clk   u_core/u_rate/u_gearbox/stream_data[14]$_DFF_PN0_                       u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/SCD
div_clk       0.179  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        u_core/u_rate/u_gearbox/stream_data[1]$_DFF_PN0_/SCD
pix_clk       0.149  pix_clk   u_core/u_pixel_in/u_write/cfg_copy$_DFF_PN0_                            u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/q$_DFF_PN0_/SCD
pix_clk       0.155  pix_clk   u_core/u_pixel_in/u_write/u_cfg_sync/toggle_seen$_DFF_PN0_              u_core/u_pixel_in/u_write/u_cfg_sync/u_sync/first_stage$_DFF_PN0_/SCD
pix_clk       0.160  pix_clk   u_core/u_pixel_in/u_write/shadow_slice_height[7]$_DFFE_PN0P_            u_core/u_pixel_in/u_write/shadow_slice_height[5]$_DFFE_PN1P_/SCD
pix_clk       0.161  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/q[6]$_DFF_PN0_            u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[7]$_DFF_PN0_/SCD
pix_clk       0.163  pix_clk   u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[8]$_DFF_PN0_  u_core/u_pixel_in/u_write/u_read_pointer_sync/q[8]$_DFF_PN0_/D
ring_clk      0.151  ring_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
ring_clk      0.153  ring_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_                            u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
ring_clk      0.155  ring_clk  u_core/u_mbist/u_ring/ready$_DFF_PN0_                                   u_core/u_mbist/u_ring/high_cycles[3]$_DFFE_PN0P_/SCD
ring_clk      0.159  ring_clk  u_core/u_mbist/line_cycles_held[9]$_DFFE_PN0P_                          u_core/u_mbist/u_ring/shift[31]$_DFFE_PN0P_/SCD
ring_clk      0.162  ring_clk  u_core/u_mbist/u_ring/shift[34]$_DFFE_PN0P_                             u_core/u_mbist/u_ring/shift[37]$_DFFE_PN0P_/SCD
stream_clk    0.054  div_clk   u_core/u_rate/u_gearbox/stream_data[8]$_DFF_PN0_                        stream_data[8]
stream_clk    0.095  div_clk   u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_                        stream_data[9]
stream_clk    0.096  div_clk   u_core/u_rate/u_gearbox/stream_data[10]$_DFF_PN0_                       stream_data[10]
stream_clk    0.107  div_clk   u_core/u_rate/u_gearbox/stream_data[0]$_DFF_PN0_                        stream_data[0]
stream_clk    0.112  div_clk   u_core/u_rate/u_gearbox/stream_data[11]$_DFF_PN0_                       stream_data[11]
asynchronous  0.283  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/q[0]$_DFF_PN0_/RESET_B
asynchronous  0.283  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/write_gray[0]$_DFF_PN0_/RESET_B
asynchronous  0.285  pix_clk   u_core/u_pix_datapath_reset/stages[1]$_DFF_PN0_                         u_core/u_pixel_in/u_write/u_read_pointer_sync/first_stage[1]$_DFF_PN0_/RESET_B
asynchronous  0.286  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[2]$_DFFE_PN1P_/RESET_B
asynchronous  0.286  pix_clk   u_core/u_pix_reset/stages[1]$_DFF_PN0_                                  u_core/u_pixel_in/u_write/shadow_slice_height[3]$_DFFE_PN1P_/RESET_B
============  =====  ========  ======================================================================  ==============================================================================

