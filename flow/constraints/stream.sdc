# stream bus, against the forwarded stream_clk at its pin
set stream_outputs [get_ports {stream_valid stream_data[*]}]
set_load 10.0 [get_ports {stream_clk stream_valid stream_data[*]}]
set_output_delay -clock stream_clk -max 8.5 $stream_outputs
set_output_delay -clock stream_clk -min 0.0 $stream_outputs
