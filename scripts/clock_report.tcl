# Clock arrivals at the regional gates and at every leaf, one corner a run

# Limits of the specification, in ps. A test may tighten them, never loosen.
set limit(insertion) 380.0
set limit(skew) 60.0
set limit(gate_spread) 25.0
foreach {name variable} {insertion CLOCK_INSERTION_LIMIT skew CLOCK_SKEW_LIMIT
  gate_spread CLOCK_GATE_SPREAD_LIMIT} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    if { ![string is double -strict $::env($variable)] || $::env($variable) > $limit($name) } {
      puts "CLOCK FAIL input: $variable = $::env($variable) is not a limit at or under $limit($name)"
      exit 1
    }
    set limit($name) $::env($variable)
  }
}

set failures {}
proc fail { message } {
  puts "CLOCK FAIL $message"
  flush stdout
  exit 1
}

# Inputs
foreach variable {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_LIBS} {
  if { ![info exists ::env($variable)] || [string trim $::env($variable)] eq "" } {
    fail "input: $variable is not given"
  }
}
set corner $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  if { ![file readable $lib] } {
    fail "input: library $lib of corner $corner is not readable"
  }
  read_liberty $lib
}
if { ![file readable $::env(CLOCK_DB)] || [catch { read_db $::env(CLOCK_DB) } message] } {
  fail "input: database $::env(CLOCK_DB) cannot be read"
}
set ::clock_tree_built 1
if { [catch { read_sdc $::env(CLOCK_SDC) } message] } {
  fail "input: constraints $::env(CLOCK_SDC): $message"
}
set_propagated_clock [all_clocks]

# Parasitics from the routed design's SPEF, or else estimated with clock
# wires on M5, as the clock tree step does: from the placement, or with
# CLOCK_ESTIMATE=global_routing from the global routes of a database that
# has them
set estimate [expr { [info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : "placement" }]
if { $estimate ni {placement global_routing} } {
  fail "input: CLOCK_ESTIMATE = $estimate is neither placement nor global_routing"
}
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  if { ![file readable $::env(CLOCK_SPEF)] || [catch { read_spef $::env(CLOCK_SPEF) } message] } {
    fail "input: parasitics $::env(CLOCK_SPEF) cannot be read"
  }
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} elseif { $estimate eq "global_routing" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if { [catch { estimate_parasitics -global_routing } message] } {
    fail "input: $::env(CLOCK_DB) has no global routes to estimate from"
  }
  set parasitics "estimated from the global routes"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set to_ps [expr { [sta::unit_scale time] / 1e-12 }]

proc late_arrival { iterm } {
  global to_ps
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $value] || $value < -1e20 || $value > 1e20 } {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no arrival"
  }
  return [expr { $value * $to_ps }]
}

proc lib_cell { inst } {
  global lib_cell_of
  set master [[$inst getMaster] getName]
  if { ![info exists lib_cell_of($master)] } {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if { $cell eq "" } {
      fail "[$inst getName] ($master) has no timing model"
    }
    set lib_cell_of($master) $cell
  }
  return $lib_cell_of($master)
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

# A register's clock pin, or a macro's pin that its Liberty calls a clock
proc is_clock_leaf { iterm } {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  if { $port eq "" } {
    return 0
  }
  if { [get_property $port is_register_clock] } {
    return 1
  }
  return [expr { [[[$iterm getInst] getMaster] isBlock] && [get_property $port is_clock] }]
}

proc region_of_gate { inst } {
  if { [regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    return lane$lane
  }
  if { [string match *shared* [$inst getName]] } {
    return shared
  }
  return [$inst getName]
}

# Clock networks from the ports. Buffers and inverters pass the region on,
# a clock gate starts its own, and every other pin is a leaf.
set block [ord::get_db_block]
set gate_pins {}
set leaves {}
foreach {clock port region} {clk_core clk_core always_on pclk pclk pclk} {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "input: port $port is missing or unconnected"
  }
  set queue [list [list [$bterm getNet] $region]]
  while { [llength $queue] > 0 } {
    set next {}
    foreach item $queue {
      lassign $item net region
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set cell [lib_cell $inst]
        if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
          lappend next [list [[output_iterm $inst] getNet] $region]
        } elseif { [get_property $cell is_clock_gate] && [[$iterm getMTerm] getName] eq "CLK" } {
          set gate_region [region_of_gate $inst]
          dict set gate_pins $gate_region $iterm
          dict set domain $gate_region $clock
          lappend next [list [[output_iterm $inst] getNet] $gate_region]
        } elseif { [is_clock_leaf $iterm] } {
          dict lappend leaves $region $iterm
          dict set domain $region $clock
        } else {
          fail "clock $clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
        }
      }
    }
    set queue $next
  }
}
if { [dict size $gate_pins] == 0 } {
  fail "no regional clock gate on clk_core"
}

puts "CLOCK corner $corner, database $::env(CLOCK_DB), parasitics $parasitics"

# Regional gate inputs
set gate_arrivals {}
puts [format "CLOCK %-10s %10s" gate input_ps]
foreach region [lsort [dict keys $gate_pins]] {
  set arrival [late_arrival [dict get $gate_pins $region]]
  lappend gate_arrivals $arrival
  puts [format "CLOCK %-10s %10.1f" $region $arrival]
}
set gate_spread [expr { [tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals] }]
puts [format "CLOCK gate inputs spread %.1f ps (limit %.1f)" $gate_spread $limit(gate_spread)]
if { $gate_spread > $limit(gate_spread) } {
  lappend failures [format "gate inputs spread %.1f ps" $gate_spread]
}

# Leaves of each region: flops and SRAM clock pins together
puts [format "CLOCK %-10s %-9s %7s %7s %9s %9s %9s %12s" region clock flops macros min_ps \
  mean_ps max_ps macro_mean_ps]
foreach region [lsort [dict keys $domain]] {
  if { ![dict exists $leaves $region] } {
    lappend failures "region $region has no leaves"
    puts [format "CLOCK %-10s %-9s %7d %7d" $region [dict get $domain $region] 0 0]
    continue
  }
  set flops 0
  set macros 0
  set sum 0.0
  set macro_sum 0.0
  set earliest inf
  set latest -inf
  foreach iterm [dict get $leaves $region] {
    set arrival [late_arrival $iterm]
    set sum [expr { $sum + $arrival }]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      incr macros
      set macro_sum [expr { $macro_sum + $arrival }]
    } else {
      incr flops
    }
  }
  set clock [dict get $domain $region]
  dict lappend domain_earliest $clock $earliest
  dict lappend domain_latest $clock $latest
  set macro_mean [expr { $macros > 0 ? [format %.1f [expr { $macro_sum / $macros }]] : "-" }]
  puts [format "CLOCK %-10s %-9s %7d %7d %9.1f %9.1f %9.1f %12s" $region $clock $flops $macros \
    $earliest [expr { $sum / ($flops + $macros) }] $latest $macro_mean]
}

# Insertion and skew of each clock over all its regions
foreach clock [lsort [dict keys $domain_latest]] {
  set insertion [tcl::mathfunc::max {*}[dict get $domain_latest $clock]]
  set skew [expr { $insertion - [tcl::mathfunc::min {*}[dict get $domain_earliest $clock]] }]
  puts [format "CLOCK %-9s insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" $clock \
    $insertion $limit(insertion) $skew $limit(skew)]
  if { $insertion > $limit(insertion) } {
    lappend failures [format "%s insertion %.1f ps" $clock $insertion]
  }
  if { $skew > $limit(skew) } {
    lappend failures [format "%s skew %.1f ps" $clock $skew]
  }
}

if { [llength $failures] > 0 } {
  fail "$corner: [join $failures {, }]"
}
puts "CLOCK PASS $corner"
