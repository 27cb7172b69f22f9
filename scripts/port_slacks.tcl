# Worst setup and hold slack through each port, in ps, to PORT_SLACKS. A port
# with no timed path is written as "none".

set slack_ps [expr {[sta::unit_scale time] / 1e-12}]
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f [expr {$value * $::slack_ps}]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}

set file [open $::env(PORT_SLACKS) w]
puts $file "# port direction setup_ps hold_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {[dict exists $clock_ports $port]} {
    continue
  }
  set object [get_ports [list $port]]
  puts $file [format "%s %s %s %s" $port [get_property $object direction] \
    [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
}
close $file
