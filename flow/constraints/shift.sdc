# tester timing in scan shift, every port against core_clk
set tester_inputs [get_ports {rst_n test_mode scan_en pix_clk pix_de pix_vs pix_data[*] ring_clk ring_load ring_in}]
set tester_outputs [get_ports {stream_clk stream_valid stream_data[*] ring_out}]
set_load 10.0 $tester_outputs
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
