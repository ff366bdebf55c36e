# chip reset
set_input_delay -clock core_clk 0.0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, so only its spread over the die is bounded
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 9.434
set_false_path -hold -from [get_ports rst_n]
