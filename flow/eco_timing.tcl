# Timing of a routed database at one corner and mode, on its own extraction
# (the constraints set the derates), for the ECO's before-and-after figures

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# M8 and M9 get the resistance of the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
extract_parasitics -ext_model_file $::env(TIMING_RULES) -allow_connection_faults
write_spef $::env(TIMING_SPEF)
read_spef $::env(TIMING_SPEF)


set check $::env(TIMING_CHECK)
puts [format "eco_timing: worst %s slack %.2f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
puts [format "eco_timing: total negative %s slack %.2f ps" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
report_checks -path_delay $check -digits 2 -format full_clock_expanded
puts "eco_timing: slew violations [sta::max_slew_violation_count]"
puts "eco_timing: capacitance violations [sta::max_capacitance_violation_count]"

# The changed registers and the new cells' own pins
foreach pattern $::env(TIMING_REGISTERS) {
  foreach pin [get_pins -quiet $pattern] {
    set slack [get_property $pin [expr { $check eq "max" ? "slack_max" : "slack_min" }]]
    puts [format "eco_timing: endpoint %-40s %s slack %.2f ps" [get_full_name $pin] $check $slack]
  }
}
foreach pin [get_pins -quiet eco_cell_*/*] {
  if { [get_property $pin direction] eq "output" } {
    puts [format "eco_timing: new cell %-24s slew %.2f ps" [get_full_name $pin] \
      [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]]
  }
}
