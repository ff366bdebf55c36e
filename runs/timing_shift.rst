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
core_clk        1.791       4.942          6.508       0.268      0.140         0.049
asynchronous    17.797      22.441         25.047      3.270      1.950         1.223
==============  ==========  =============  ==========  =========  ============  =========

Port budgets
------------

The delays outside the chip that the constraints give each port, against the named clock at its pin, and the worst slack at the ports. For an output it is the slack at the port itself. For an input it is the worst slack of the endpoints whose own worst path starts at the port, so a dash marks an input none of whose paths is an endpoint's worst.

=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========
Ports              Dir     Clock     Min    Max     setup slow  setup typical  setup fast  hold slow  hold typical  hold fast
=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========
pix_clk            input   core_clk  0.000  10.000  -           -              -           -          -             -
pix_data[47:0]     input   core_clk  0.000  10.000  23.567      26.087         27.416      0.611      0.274         0.049
pix_de             input   core_clk  0.000  10.000  -           -              -           -          -             -
pix_vs             input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_clk           input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_in            input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_load          input   core_clk  0.000  10.000  -           -              -           -          -             -
rst_n              input   core_clk  0.000  10.000  17.797      22.441         25.047      3.270      1.950         1.223
scan_en            input   core_clk  0.000  10.000  -           -              -           -          -             -
test_mode          input   core_clk  0.000  10.000  -           -              -           -          -             -
ring_out           output  core_clk  0.000  10.000  20.119      23.816         25.748      7.782      4.578         3.024
stream_clk         output  core_clk  0.000  10.000  1.791       4.942          6.508       6.705      4.163         2.880
stream_data[19:0]  output  core_clk  0.000  10.000  17.634      22.203         24.609      8.333      4.979         3.327
stream_valid       output  core_clk  0.000  10.000  18.976      23.085         25.256      8.608      5.130         3.418
=================  ======  ========  =====  ======  ==========  =============  ==========  =========  ============  =========

Port register skew
------------------

The largest distance of a port register's clock arrival from the mean of its clock's port registers, against sign-off's bound.

========  ==============  ==============  ==============
Clock     slow            typical         fast
========  ==============  ==============  ==============
core_clk  0.705 of 1.200  0.540 of 1.200  0.427 of 1.200
========  ==============  ==============  ==============

Worst paths
-----------

The 5 worst paths of every path group, which is each capture clock's own group plus the asynchronous checks and the max-delay bounds.

Setup, slow corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ====================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ====================================================
core_clk      1.791   core_clk  core_clk                                                   stream_clk
core_clk      17.634  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/write_q$_DFF_PN0_    stream_data[14]
core_clk      17.692  core_clk  u_core/u_rate/u_rate_control/floor_low[2]$_DFF_P_          stream_data[13]
core_clk      17.707  core_clk  u_core/u_rate/u_substream_mux/delay_line[127]$_DFFE_PN0P_  stream_data[15]
core_clk      18.270  core_clk  u_core/u_ich/entry[668]$_DFFE_PP_                          stream_data[11]
asynchronous  17.797  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[50]$_DFFE_PN0P_/RESET_B
asynchronous  17.804  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[39]$_DFFE_PN0P_/RESET_B
asynchronous  17.805  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[19]$_DFFE_PN0P_/RESET_B
asynchronous  17.806  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[58]$_DFFE_PN0P_/RESET_B
asynchronous  17.806  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[55]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ====================================================

Hold, slow corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =============================================================  ==================================================================
Group         Slack  Launch    Startpoint                                                     Endpoint
============  =====  ========  =============================================================  ==================================================================
core_clk      0.268  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[5]$_DFF_P_  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[6]$_DFF_P_/SCD
core_clk      0.382  core_clk  u_core/u_predictor/u_queue/current_pixels[254]$_DFFE_PP_       u_core/u_pixel_in/u_read/g_slot[0].slot[45]$_DFF_P_/SCD
core_clk      0.388  core_clk  u_core/u_pixel_in/u_in_fifo_lo/rdata[27]$_DFF_P_               u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_/SCD
core_clk      0.401  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_         u_core/u_pixel_in/u_in_fifo_lo/u_bist/check_address[9]$_DFF_P_/SCD
core_clk      0.405  core_clk  u_core/u_predictor/u_queue/current_pixels[123]$_DFFE_PP_       u_core/u_pixel_in/u_read/g_slot[2].slot[2]$_DFF_P_/SCD
asynchronous  3.270  core_clk  rst_n                                                          u_core/u_core_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  3.270  core_clk  rst_n                                                          u_core/u_core_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  3.280  core_clk  rst_n                                                          u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  3.280  core_clk  rst_n                                                          u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  3.449  core_clk  rst_n                                                          u_core/u_rate/u_gearbox/stream_data[9]$_DFF_PN0_/RESET_B
============  =====  ========  =============================================================  ==================================================================

Setup, typical corner
~~~~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ====================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ====================================================
core_clk      4.942   core_clk  core_clk                                                   stream_clk
core_clk      22.203  core_clk  u_core/u_rate/u_rate_control/floor_low[2]$_DFF_P_          stream_data[13]
core_clk      22.234  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/write_q$_DFF_PN0_    stream_data[14]
core_clk      22.259  core_clk  u_core/u_rate/u_substream_mux/delay_line[127]$_DFFE_PN0P_  stream_data[15]
core_clk      22.593  core_clk  u_core/u_ich/entry[668]$_DFFE_PP_                          stream_data[11]
asynchronous  22.441  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[50]$_DFFE_PN0P_/RESET_B
asynchronous  22.447  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[39]$_DFFE_PN0P_/RESET_B
asynchronous  22.448  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[19]$_DFFE_PN0P_/RESET_B
asynchronous  22.448  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[58]$_DFFE_PN0P_/RESET_B
asynchronous  22.449  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[55]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ====================================================

Hold, typical corner
~~~~~~~~~~~~~~~~~~~~

============  =====  ========  =============================================================  ==================================================================
Group         Slack  Launch    Startpoint                                                     Endpoint
============  =====  ========  =============================================================  ==================================================================
core_clk      0.140  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[5]$_DFF_P_  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[6]$_DFF_P_/SCD
core_clk      0.222  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_         u_core/u_pixel_in/u_in_fifo_lo/u_bist/check_address[9]$_DFF_P_/SCD
core_clk      0.229  core_clk  u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_               u_core/u_rate/u_gearbox/bits[64]$_DFFE_PN0P_/SCD
core_clk      0.232  core_clk  u_core/u_predictor/u_queue/current_pixels[254]$_DFFE_PP_       u_core/u_pixel_in/u_read/g_slot[0].slot[45]$_DFF_P_/SCD
core_clk      0.235  core_clk  u_core/u_pixel_in/u_in_fifo_lo/rdata[27]$_DFF_P_               u_core/u_pixel_in/u_in_fifo_hi/rdata[27]$_DFF_P_/SCD
asynchronous  1.950  core_clk  rst_n                                                          u_core/u_core_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.950  core_clk  rst_n                                                          u_core/u_core_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.966  core_clk  rst_n                                                          u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.967  core_clk  rst_n                                                          u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  2.062  core_clk  rst_n                                                          u_core/u_pix_reset/stages[1]$_DFF_PN0_/RESET_B
============  =====  ========  =============================================================  ==================================================================

Setup, fast corner
~~~~~~~~~~~~~~~~~~

============  ======  ========  =========================================================  ====================================================
Group         Slack   Launch    Startpoint                                                 Endpoint
============  ======  ========  =========================================================  ====================================================
core_clk      6.508   core_clk  core_clk                                                   stream_clk
core_clk      24.609  core_clk  u_core/u_rate/u_rate_control/floor_low[2]$_DFF_P_          stream_data[13]
core_clk      24.657  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/write_q$_DFF_PN0_    stream_data[14]
core_clk      24.674  core_clk  u_core/u_rate/u_substream_mux/delay_line[127]$_DFFE_PN0P_  stream_data[15]
core_clk      24.846  core_clk  u_core/u_ich/entry[668]$_DFFE_PP_                          stream_data[11]
asynchronous  25.047  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[50]$_DFFE_PN0P_/RESET_B
asynchronous  25.053  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[39]$_DFFE_PN0P_/RESET_B
asynchronous  25.054  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[19]$_DFFE_PN0P_/RESET_B
asynchronous  25.055  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[58]$_DFFE_PN0P_/RESET_B
asynchronous  25.055  core_clk  rst_n                                                      u_core/u_rate/u_gearbox/bits[55]$_DFFE_PN0P_/RESET_B
============  ======  ========  =========================================================  ====================================================

Hold, fast corner
~~~~~~~~~~~~~~~~~

============  =====  ========  =============================================================  ==================================================================
Group         Slack  Launch    Startpoint                                                     Endpoint
============  =====  ========  =============================================================  ==================================================================
core_clk      0.049  core_clk  pix_data[8]                                                    u_core/u_quant/sym[31]$_DFFE_PP_/SCD
core_clk      0.065  core_clk  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[5]$_DFF_P_  u_core/u_pixel_in/u_in_fifo_lo/u_bist/bist_address[6]$_DFF_P_/SCD
core_clk      0.102  core_clk  pix_data[3]                                                    u_core/u_predictor/u_line_buf_co/u_bist/element_q[1]$_DFF_P_/SCD
core_clk      0.118  core_clk  u_core/u_pixel_in/u_in_fifo_hi/u_bist/invert_q$_DFF_P_         u_core/u_pixel_in/u_in_fifo_lo/u_bist/check_address[9]$_DFF_P_/SCD
core_clk      0.121  core_clk  u_core/u_rate/u_gearbox/stream_data[4]$_DFF_PN0_               u_core/u_rate/u_gearbox/bits[64]$_DFFE_PN0P_/SCD
asynchronous  1.223  core_clk  rst_n                                                          u_core/u_core_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.223  core_clk  rst_n                                                          u_core/u_core_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.242  core_clk  rst_n                                                          u_core/u_div_datapath_reset/stages[0]$_DFF_PN0_/RESET_B
asynchronous  1.242  core_clk  rst_n                                                          u_core/u_div_datapath_reset/stages[1]$_DFF_PN0_/RESET_B
asynchronous  1.306  core_clk  rst_n                                                          u_core/u_pix_reset/stages[1]$_DFF_PN0_/RESET_B
============  =====  ========  =============================================================  ==================================================================

