create_clock -name clk_core -period 952 [get_ports clk_core]
# Mean arrival at the registers at SS, rising edge (ps), with the early and late
# arrivals whose means give it. Each port delay below has one of them added.
#   clk_core  mean 324.19, early 300.9, late 347.48, over 26002 registers
set_input_delay -clock clk_core -max 777.48 [get_ports {host_wr_valid host_wr_addr* host_wr_data* host_wr_be*}]
set_output_delay -clock clk_core -max 129.1 [get_ports host_wr_ready]
