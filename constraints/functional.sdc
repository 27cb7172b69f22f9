# Occlusion-PME, functional mode, at the clk_core period that the calling file sets (ps, fF)

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in functional operation, which holds the clock gates' test
# enables and the scan multiplexers in their functional state.
set_case_analysis 0 [get_ports scan_en]

set crossing_bound $core_period
source [file join [file dirname [info script]] interface.sdc]

# scan ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 300 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

set_input_delay {*}$apb_clock -max 300 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_clock -max 300 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]
