# pixel bus, timed against pix_clk at its pin
set pixel_inputs [get_ports {pix_de pix_vs pix_data[*]}]
set_input_delay -clock pix_clk -max 5.4 $pixel_inputs
set_input_delay -clock pix_clk -min 1.0 $pixel_inputs
