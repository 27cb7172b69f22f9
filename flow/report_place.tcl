# Timing and congestion of the placed design, slow corner

read_db $::env(LAYOUT_DB)
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1

# Worst endpoints by unit, from the first two levels of the instance name
proc unit_of { pin_name } {
  set parts [split [string map {\\ ""} $pin_name] "./"]
  if { [llength $parts] <= 2 } {
    return top
  }
  set unit [lindex $parts 0]
  if { [string match {*\[*} $unit] || [string match g_* $unit] } {
    append unit ".[lindex $parts 1]"
  }
  return $unit
}

set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1]
set count {}
set worst {}
set failing 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  dict incr count $key
  if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
    dict set worst $key [list $slack $start $end]
  }
  if { $slack < 0 } {
    incr failing
  }
}
puts "worst [llength $paths] endpoints, $failing failing"
puts [format "%-50s %8s %10s  %s" "start unit -> end unit" count "worst ps" "worst path"]
set rows {}
dict for {key entry} $worst {
  lappend rows [list [lindex $entry 0] $key]
}
foreach row [lsort -real -index 0 $rows] {
  set key [lindex $row 1]
  lassign [dict get $worst $key] slack start end
  puts [format "%-50s %8d %10.1f  %s -> %s" $key [dict get $count $key] $slack $start $end]
}

# Congestion from a global route
set_global_routing_layer_adjustment $::env(REPORT_LAYERS) 0.25
set_routing_layers -signal $::env(REPORT_LAYERS)
global_route -allow_congestion -verbose -congestion_report_file $::env(LAYOUT_DIR)/place_congestion.rpt
