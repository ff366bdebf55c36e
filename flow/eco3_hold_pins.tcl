# hold endpoints for the third round of the change stage (make eco3, on
# the second round's database): none. Sign-off's timing group on the
# second round met hold in every mode and corner (+0.027 ns); the round
# is for setup and the clock report's skew
set ::eco_hold_pins {}
