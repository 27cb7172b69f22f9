# Occlusion-PME, scan shift mode (ps, fF)

# clk_core carries the scan clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk shifts chain 16
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every scan flop shifts and every regional clock gate is open while scan_en
# is high, so shift paths are timed with the enable held at 1.
set_case_analysis 1 [get_ports scan_en]

# The crossings keep their functional bound of one 1.05 GHz period.
set crossing_bound 952
source [file join [file dirname [info script]] interface.sdc]

# scan ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

set_input_delay {*}$apb_clock -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_clock -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]
