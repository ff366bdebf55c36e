# hold endpoints for the fourth round of the change stage (make eco4, on
# the third round's database): sign-off's timing group on the third round
# met hold, by 0.0002 ns at the fast corner in func and bist on an input
# FIFO's A_BIST_DIN[10] (its BIST registers now take the clock one level
# higher, flow/eco3_clock.tcl). The pins below 0.02 ns at the fast corner
# on sign-off's extraction of that database get a delay cell; their setup
# slack at the slow corner is 7.18, 7.70 and 7.68 ns
set ::eco_hold_pins {
  {u_core/u_pixel_in/u_in_fifo_hi/u_sram/A_BIST_DIN[10]}
  u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_WEN
  u_core/u_pixel_in/u_in_fifo_lo/u_sram/A_BIST_MEN
}
