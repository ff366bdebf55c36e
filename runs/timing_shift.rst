.. written by scripts/timing_excerpts.py from the sign-off run in build/signoff/dsc_chip, not by hand

Timing of the shift mode
========================

Sign-off timed ``dsc_chip`` in the shift mode at the slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast (fast_1p32V_m40C) corners, with extracted parasitics and propagated clocks. The run's verdict is FAIL. Slacks are in ns, and a negative slack is a miss.

Worst slack per clock and path group
------------------------------------

The timer groups paths by the clock that captures them. The asynchronous group holds the recovery and removal checks, and the path delay group the paths under a max-delay bound.

==============  ==========  =============  ==========  =========  ============  =========
Clock or group  setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
==============  ==========  =============  ==========  =========  ============  =========
core_clk        1.488       4.808          6.449       0.400      0.245         0.143
asynchronous    21.017      24.537         26.512      2.661      1.460         0.834
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock     Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_clk            input   core_clk  0.000  10.000  -           -              -           -          -             -
pix_data[47:0]     input   core_clk  0.000  10.000  25.220      27.125         28.126      0.609      0.315         0.155
pix_de             input   core_clk  0.000  10.000  -           -              -           -          -             -
pix_vs             input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_clk           input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_in            input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_load          input   core_clk  0.000  10.000  -           -              -           -          -             -
rst_n              input   core_clk  0.000  10.000  21.017      24.537         26.512      2.661      1.460         0.833
scan_en            input   core_clk  0.000  10.000  -           -              -           -          -             -
test_mode          input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_out           output  core_clk  0.000  10.000  19.257      23.198         25.255      8.775      5.267         3.532
stream_clk         output  core_clk  0.000  10.000  1.488       4.808          6.448       7.043      4.337         2.959
stream_data[19:0]  output  core_clk  0.000  10.000  16.889      21.623         24.163      8.633      5.143         3.411
stream_valid       output  core_clk  0.000  10.000  19.558      23.423         25.446      8.553      5.100         3.382
=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  =====================  ==============  ==============
Clock     slow                   typical         fast
========  =====================  ==============  ==============
core_clk  1.477 of 1.200 (fail)  0.978 of 1.200  0.716 of 1.200
========  =====================  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ===============================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ===============================================================
core_clk      1.488   core_clk  core_clk                                                   stream_clk
core_clk      16.889  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[12]$_DFF_P_           stream_data[14]
core_clk      17.327  core_clk  u_core/u_mbist/u_ring/shift[175]$_DFFE_PN0P_               stream_data[0]
core_clk      17.587  core_clk  u_core/u_rate/u_substream_mux/delay_line[216]$_DFFE_PN0P_  stream_data[15]
core_clk      18.077  core_clk  u_core/u_quant/recon_pixels[64]$_DFFE_PP_                  stream_data[6]
asynchronous  21.017  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[7]$_DFFE_PN0P_/RESET_B
asynchronous  21.017  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[2]$_DFFE_PN0P_/RESET_B
asynchronous  21.018  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[6]$_DFFE_PN0P_/RESET_B
asynchronous  21.018  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[5]$_DFFE_PN0P_/RESET_B
asynchronous  21.018  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[4]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ===============================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =======================================================  ===============================================================
Group         Slack  Launch    Startpoint                                               Endpoint
============  =====  ========  =======================================================  ===============================================================
core_clk      0.400  core_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_             u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
core_clk      0.402  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[12]$_DFF_P_  u_core/u_rate/u_ss_fifo_co/u_bist/bist_address[1]$_DFF_P_/SCD
core_clk      0.403  core_clk  u_core/u_predictor/u_queue/current_pixels[72]$_DFFE_PP_  u_core/u_pixel_in/u_read/g_slot[4].slot[47]$_DFF_P_/SCD
core_clk      0.407  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[9]$_DFF_P_   u_core/u_rate/u_substream_mux/fifo_raddress[10]$_DFF_P_/SCD
core_clk      0.410  core_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_             u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
asynchronous  2.661  core_clk  rst_n                                                    u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  2.662  core_clk  rst_n                                                    u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  2.800  core_clk  rst_n                                                    u_core/u_mbist/u_ring/shift[137]$_DFFE_PN0P_/RESET_B
asynchronous  2.874  core_clk  rst_n                                                    u_core/u_rate/u_rate_buf_lo/u_bist/check_read$_DFF_PN0_/RESET_B
asynchronous  3.119  core_clk  rst_n                                                    u_core/u_mbist/line_cycles_held[15]$_DFFE_PN0P_/RESET_B
============  =====  ========  =======================================================  ===============================================================

Setup, typical corner
~~~~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ===============================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ===============================================================
core_clk      4.808   core_clk  core_clk                                                   stream_clk
core_clk      21.623  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[12]$_DFF_P_           stream_data[14]
core_clk      21.964  core_clk  u_core/u_mbist/u_ring/shift[175]$_DFFE_PN0P_               stream_data[0]
core_clk      22.120  core_clk  u_core/u_rate/u_substream_mux/delay_line[216]$_DFFE_PN0P_  stream_data[15]
core_clk      22.520  core_clk  u_core/u_quant/recon_pixels[64]$_DFFE_PP_                  stream_data[6]
asynchronous  24.537  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[7]$_DFFE_PN0P_/RESET_B
asynchronous  24.538  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[2]$_DFFE_PN0P_/RESET_B
asynchronous  24.538  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[6]$_DFFE_PN0P_/RESET_B
asynchronous  24.539  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[5]$_DFFE_PN0P_/RESET_B
asynchronous  24.539  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[4]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ===============================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  =======================================================  ===============================================================
Group         Slack  Launch    Startpoint                                               Endpoint
============  =====  ========  =======================================================  ===============================================================
core_clk      0.245  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[12]$_DFF_P_  u_core/u_rate/u_ss_fifo_co/u_bist/bist_address[1]$_DFF_P_/SCD
core_clk      0.246  core_clk  u_core/u_predictor/u_queue/current_pixels[72]$_DFFE_PP_  u_core/u_pixel_in/u_read/g_slot[4].slot[47]$_DFF_P_/SCD
core_clk      0.247  core_clk  u_core/u_mbist/u_ring/shift[284]$_DFFE_PN0P_             u_core/u_mbist/u_ring/shift[110]$_DFFE_PN0P_/SCD
core_clk      0.248  core_clk  u_core/u_rate/u_substream_mux/fifo_raddress[9]$_DFF_P_   u_core/u_rate/u_substream_mux/fifo_raddress[10]$_DFF_P_/SCD
core_clk      0.251  core_clk  u_core/u_mbist/u_ring/shift[120]$_DFFE_PN0P_             u_core/u_mbist/u_ring/shift[116]$_DFFE_PN0P_/SCD
asynchronous  1.460  core_clk  rst_n                                                    u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.461  core_clk  rst_n                                                    u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.558  core_clk  rst_n                                                    u_core/u_mbist/u_ring/shift[137]$_DFFE_PN0P_/RESET_B
asynchronous  1.708  core_clk  rst_n                                                    u_core/u_rate/u_rate_buf_lo/u_bist/check_read$_DFF_PN0_/RESET_B
asynchronous  1.743  core_clk  rst_n                                                    u_core/u_mbist/u_ring/shift[55]$_DFFE_PN0P_/RESET_B
============  =====  ========  =======================================================  ===============================================================

Setup, fast corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ===============================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ===============================================================
core_clk      6.449   core_clk  core_clk                                                   stream_clk
core_clk      24.163  core_clk  u_core/u_pixel_in/u_in_fifo_hi/rdata[12]$_DFF_P_           stream_data[14]
core_clk      24.401  core_clk  u_core/u_mbist/u_ring/shift[175]$_DFFE_PN0P_               stream_data[0]
core_clk      24.531  core_clk  u_core/u_rate/u_substream_mux/delay_line[216]$_DFFE_PN0P_  stream_data[15]
core_clk      24.877  core_clk  u_core/u_quant/recon_pixels[64]$_DFFE_PP_                  stream_data[6]
asynchronous  26.512  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[7]$_DFFE_PN0P_/RESET_B
asynchronous  26.513  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[2]$_DFFE_PN0P_/RESET_B
asynchronous  26.513  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[6]$_DFFE_PN0P_/RESET_B
asynchronous  26.514  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[5]$_DFFE_PN0P_/RESET_B
asynchronous  26.514  core_clk  rst_n                                                      u_core/u_rate/u_substream_mux/queue_last[4]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ===============================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  ==========================================================  ================================================================
Group         Slack  Launch    Startpoint                                                  Endpoint
============  =====  ========  ==========================================================  ================================================================
core_clk      0.143  core_clk  u_core/u_rate/u_packer_y/current[27]$_DFF_PN0_              u_core/u_rate/u_packer_y/wdata[2]$_DFF_P_/SCD
core_clk      0.145  core_clk  u_core/u_rate/u_ss_fifo_co/u_bist/check_address[6]$_DFF_P_  u_core/u_rate/u_ss_fifo_co/u_bist/compare_address[1]$_DFF_P_/SCD
core_clk      0.145  core_clk  u_core/u_pixel_in/u_read/frame_bpp_sel[1]$_DFFE_PN0P_       u_core/u_predictor/line_count[8]$_DFFE_PN0P_/SCD
core_clk      0.148  core_clk  u_core/u_rate/u_substream_mux/first_word[7]$_DFF_P_         u_core/u_rate/u_rate_buf_hi/u_bist/bist_address[0]$_DFF_P_/SCD
core_clk      0.148  core_clk  u_core/u_pixel_in/u_read/g_slot[4].slot[6]$_DFF_P_          u_core/u_pixel_in/u_read/g_slot[1].slot[6]$_DFF_P_/SCD
asynchronous  0.834  core_clk  rst_n                                                       u_core/u_ring_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  0.835  core_clk  rst_n                                                       u_core/u_ring_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  0.883  core_clk  rst_n                                                       u_core/u_mbist/u_ring/shift[137]$_DFFE_PN0P_/RESET_B
asynchronous  0.953  core_clk  rst_n                                                       u_core/u_mbist/u_ring/shift[55]$_DFFE_PN0P_/RESET_B
asynchronous  0.953  core_clk  rst_n                                                       u_core/u_mbist/u_ring/shift[54]$_DFFE_PN0P_/RESET_B
============  =====  ========  ==========================================================  ================================================================

