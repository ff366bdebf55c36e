# Change rounds of the fifth pass

The lists of the five change rounds on the fifth pass's layout (RTL of
`0eb56bf`), whose fifth round was signed off in a whole run at `7eef5d8`.
They name cells and pins of that layout. The Makefile of `54b0996` runs
them with these files at their former places in `flow/` (`make eco5`,
which chains `eco` to `eco5`).

The present layout (the sixth pass, RTL of `7f20c71`) does not use them;
its change stage reads `flow/eco_hold_pins.tcl` and `flow/eco_clock.tcl`.

| File | Round | Edits |
|---|---|---|
| `eco_hold_pins.tcl` | first | one hold delay cell (shift, fast corner) |
| `eco2_hold_pins.tcl` | second | two hold delay cells on an input FIFO's read enables |
| `eco3_hold_pins.tcl` | third | one hold delay cell on a pixel capture register |
| `eco4_hold_pins.tcl`, `eco4_clock.tcl` | fourth | the ring clock multiplexer's core_clk input moved to the pad's net |
| `eco5_hold_pins.tcl`, `eco5_clock.tcl` | fifth | a buffer behind the div_clk test multiplexer, three input-FIFO leaf buffers one level up, one div_clk branch buffer |
