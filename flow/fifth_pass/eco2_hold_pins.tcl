# hold endpoints for the second round of the change stage (make eco2, on
# the first round's database). Sign-off's timing group on the first round
# (variant eco) read two hold misses at the fast corner in func and bist:
# the input FIFO's read enable register to the SRAM's B_REN (-0.021 ns)
# and B_MEN (-0.013 ns), since the first round buffered the register's
# output for its load (330 fF). The shortest delay cell suffices and keeps
# the enables' setup at the slow corner
set ::eco_hold_cell sg13g2_dlygate4sd1_1
set ::eco_hold_pins {
  {u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_REN}
  {u_core/u_pixel_in/u_in_fifo_hi/u_sram/B_MEN}
}
