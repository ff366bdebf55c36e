# hold endpoints for the third round of the change stage (make eco3, on
# the second round's database). Sign-off's timing group on the second
# round (variant eco2) read one hold miss, at the slow corner in func and
# bist: the pixel input pix_data[4] to its capture register data_q[4]
# (-0.000244 ns); no other hold endpoint of any mode or corner was within
# 50 ps. The same path has 7.65 ns of setup slack at the slow corner, so
# the shortest delay cell on the register's D pin keeps its setup
set ::eco_hold_cell sg13g2_dlygate4sd1_1
set ::eco_hold_pins {
  {u_core/u_pixel_in/u_write/data_q[4]$_DFF_P_/D}
}
