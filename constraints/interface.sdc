# Occlusion-PME environment and port budgets, common to both modes (ps, fF)

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical timing view only, so they take twice the derate.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which the chip
# tree balances against the neighbouring blocks.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# host write tap
set host_inputs [get_ports {host_wr_valid host_wr_addr* host_wr_data* host_wr_be*}]
set_input_delay {*}$core_clock -max 430 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 430 [get_ports host_wr_ready]
set_output_delay {*}$core_clock -min 0 [get_ports host_wr_ready]

# descriptors
set desc_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$core_clock -max 335 $desc_inputs
set_input_delay {*}$core_clock -min 0 $desc_inputs
set_output_delay {*}$core_clock -max 335 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# source read, AXI4 AR and R
set src_inputs [get_ports {src_arready src_rvalid src_rdata* src_rid* src_rresp* src_rlast}]
set src_outputs [get_ports {src_arvalid src_araddr* src_arid* src_arlen* src_arsize* src_arburst* src_rready}]
set_input_delay {*}$core_clock -max 475 $src_inputs
set_input_delay {*}$core_clock -min 0 $src_inputs
set_output_delay {*}$core_clock -max 380 $src_outputs
set_output_delay {*}$core_clock -min 0 $src_outputs

# destination write, AXI4 AW, W and B
set dst_inputs [get_ports {dst_awready dst_wready dst_bvalid dst_bid* dst_bresp*}]
set dst_outputs [get_ports {dst_awvalid dst_awaddr* dst_awid* dst_awlen* dst_awsize* dst_awburst* dst_wvalid dst_wdata* dst_wstrb* dst_wlast dst_bready}]
set_input_delay {*}$core_clock -max 475 $dst_inputs
set_input_delay {*}$core_clock -min 0 $dst_inputs
set_output_delay {*}$core_clock -max 380 $dst_outputs
set_output_delay {*}$core_clock -min 0 $dst_outputs

# completions
set_input_delay {*}$core_clock -max 335 [get_ports cpl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_clock -max 335 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {cpl_valid cpl_data*}]

# configuration, APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# resets
# Both resets are asserted synchronously to their own clock and released
# through the two-flop synchronizers. The pins gate the readies and valids
# directly, and the synchronizers' clear-to-output arcs are timed as data, so
# that the synchronized reset reaches every register's reset input within the
# cycle of assertion.
set ::sta_preset_clear_arcs_enabled 1

set_input_delay {*}$core_clock -max 200 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]

set_input_delay {*}$apb_clock -max 4000 [get_ports presetn]
set_input_delay {*}$apb_clock -min 0 [get_ports presetn]
# presetn reaches clk_core only as the APB side's synchronized level, which a
# two-flop pme_sync takes in again. Its crossing bound counts from the pin, so
# it is the pin's budget plus the one clk_core period of the crossings below.
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk_core] [expr {4000 + $crossing_bound}]

# clock-domain crossings
# CTRL and the status snapshot cross between pclk and clk_core by
# request/acknowledge handshakes, which hold the data until the other side has
# synchronized the request. We bound each crossing to one clk_core period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $crossing_bound
# Hold means nothing between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The status snapshot and the acknowledge, as above.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] $crossing_bound
# Hold means nothing between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
