# register ring
set_load 10.0 [get_ports ring_out]
set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_in ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
