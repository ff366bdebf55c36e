# hold endpoints for the second round of the change stage (make eco2, on
# the first round's database): none. Sign-off's timing group on the first
# round met hold in every mode and corner; the round is for setup
set ::eco_hold_pins {}
