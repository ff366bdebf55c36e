# Clocks of the func mode for the power analysis of a flat netlist whose
# names scripts/power_names.py has made plain (the flow's constraints name
# the hierarchical pin u_core/u_div_clk_buf/u_buf/X, which that netlist
# calls pwr_u_core_u_div_clk_buf_u_buf/X). Periods as in
# flow/constraints/clocks.sdc; the power analysis reads no other constraint.
create_clock -name core_clk -period 9.434 [get_ports core_clk]
create_clock -name pix_clk -period 13.468 [get_ports pix_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_generated_clock -name div_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins pwr_u_core_u_div_clk_buf_u_buf/X]
create_generated_clock -name stream_clk -source [get_pins pwr_u_core_u_div_clk_buf_u_buf/X] \
  -master_clock div_clk -divide_by 1 [get_ports stream_clk]
