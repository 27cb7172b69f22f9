# Worst setup and hold slack through each port, in ps, to PORT_SLACKS. A port
# with no timed path is written as "none". An input whose paths reach more
# than one clock also gets a row for each clock (PORT@CLOCK), so that the
# worse clock does not hide the other's slack. Outputs get none, because a
# search from a whole clock takes a sixth of a second a port in flat timing.

set slack_ps [expr {[sta::unit_scale time] / 1e-12}]
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f [expr {$value * $::slack_ps}]]
}

proc worst_slack {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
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
  set direction [get_property $object direction]
  puts $file [format "%s %s %s %s" $port $direction \
    [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]

  if {$direction ne "input"} {
    continue
  }
  set rows {}
  foreach clock [all_clocks] {
    set ends {}
    foreach side {max min} {
      lappend ends [worst_slack [find_timing_paths -from $object -to $clock -path_delay $side]]
    }
    if {[lindex $ends 0] ne "" || [lindex $ends 1] ne ""} {
      lappend rows [format "%s@%s %s %s %s" $port [get_name $clock] $direction \
        [slack_text [lindex $ends 0]] [slack_text [lindex $ends 1]]]
    }
  }
  if {[llength $rows] > 1} {
    puts $file [join $rows \n]
  }
}
close $file
