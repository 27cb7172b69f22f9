create_clock -name clk_core -period 1000 [get_ports clk_core]
# Mean arrival at the registers at TT, rising edge (ps), with the early and late
# arrivals whose means give it. Each port delay below has one of them added.
#   clk_core  mean 248.49, early 231.08, late 265.9, over 26002 registers
set_input_delay -clock clk_core -max 777.48 [get_ports {host_wr_valid host_wr_addr* host_wr_data* host_wr_be*}]
set_output_delay -clock clk_core -max 198.92 [get_ports host_wr_ready]
