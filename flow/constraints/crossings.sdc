# every crossing between the asynchronous core, pixel and ring clocks lands
# on a two-flop synchronizer or on a register that is read only after a
# synchronized toggle; each is bounded by the faster clock's period, without
# clock latency, and has no hold check

# input FIFO Gray pointers, both ways
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk] 9.434
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
# read pointer and datapath reset release into the pixel domain
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk] 9.434
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# ring configuration, soft resets and BIST start, held while they cross
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 9.434
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# configuration shadow and datapath reset release in the pixel domain
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk] 13.468
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# datapath reset release of the stream output registers
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks div_clk] 18.868
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks div_clk]

# BIST records, line cycle count and status flags, held for the ring
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 9.434
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# input error flag into its ring synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk] 13.468
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
