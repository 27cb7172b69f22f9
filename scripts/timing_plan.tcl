# Worst setup path to each endpoint with less than TIMING_LIMIT ps of slack,
# one row each in TIMING_OUT: slack, class, start and end units, start, end,
# logic depth. The class says where the path starts and ends.

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set scale [expr {[sta::unit_scale time] / 1e-12}]
set limit [expr {$::env(TIMING_LIMIT) / $scale}]

proc unit_of {name} {
  if {[regexp {^(g_lane\[[0-9]+\]|u_[a-z_]+)} $name unit]} {
    return $unit
  }
  return top
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  return register
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
set file [open $::env(TIMING_OUT) w]
puts $file "slack_ps\tclass\tstart_unit\tend_unit\tstart\tend\tdepth"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set from [pin_kind $start]
  set to [pin_kind $end]
  if {$from eq "port"} {
    set class input
  } elseif {$to eq "port"} {
    set class output
  } elseif {$from eq "macro"} {
    set class macro_output
  } elseif {$to eq "macro"} {
    set class macro_input
  } else {
    set class register
  }
  set depth [expr {[llength [get_property $path points]] / 2}]
  puts $file [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%d" [expr {[get_property $path slack] * $scale}] $class \
    [unit_of $start_name] [unit_of $end_name] $start_name $end_name $depth]
}
close $file
puts "timing_plan: [llength $paths] endpoints below $::env(TIMING_LIMIT) ps"
