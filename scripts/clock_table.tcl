# Trunk plan table: clock arrivals at the trunk cells, the regional gates and
# every leaf, from a session with the layout, its parasitics and a mode's
# constraints loaded. Sourced with CLOCK_TABLE (CSV) and CLOCK_GATES (CSV).

set table_block [ord::get_db_block]
set table_dbu [$table_block getDbUnitsPerMicron]
set table_ps [expr { [sta::unit_scale time] / 1e-12 }]

proc table_fail { message } {
  error "clock table: $message"
}

proc table_arrival { iterm side } {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_${side}_rise]
  if { ![string is double -strict $value] || abs($value) > 1e20 } {
    table_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no $side arrival"
  }
  return [expr { $value * $::table_ps }]
}

proc table_location { iterm } {
  set inst [$iterm getInst]
  set box [expr { [[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox] }]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::table_dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::table_dbu }]]
}

proc table_cell { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $cell eq "" } {
    table_fail "[$inst getName] has no timing model"
  }
  return $cell
}

proc table_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  table_fail "[$inst getName] has no output"
}

proc table_is_leaf { iterm } {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  if { $port eq "" } {
    return 0
  }
  if { [get_property $port is_register_clock] } {
    return 1
  }
  return [expr { [[[$iterm getInst] getMaster] isBlock] && [get_property $port is_clock] }]
}

proc table_region { inst } {
  if { [regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    return lane$lane
  }
  if { [string match *shared* [$inst getName]] } {
    return shared
  }
  return [$inst getName]
}

# Walk each clock from its port. Buffers pass the region on, a clock gate
# starts its own, and every other pin is a leaf.
set rows {}
set gates {}
foreach {clock region} {clk_core always_on pclk pclk} {
  set bterm [$table_block findBTerm $clock]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    table_fail "port $clock is missing or unconnected"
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
        set cell [table_cell $inst]
        if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
          lappend rows [list buffer $region $clock $iterm]
          lappend next [list [[table_output $inst] getNet] $region]
        } elseif { [get_property $cell is_clock_gate] && [[$iterm getMTerm] getName] eq "CLK" } {
          set gate_region [table_region $inst]
          lappend rows [list gate $gate_region $clock $iterm]
          dict set gates $gate_region $inst
          lappend next [list [[table_output $inst] getNet] $gate_region]
        } elseif { [table_is_leaf $iterm] } {
          lappend rows [list [expr { [[$inst getMaster] isBlock] ? "macro" : "flop" }] $region $clock $iterm]
        } else {
          table_fail "$clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
        }
      }
    }
    set queue $next
  }
}
if { [dict size $gates] == 0 } {
  table_fail "no regional clock gate on clk_core"
}

# The trunk is every buffer fed from a net between the port and a gate: the
# root, the arms, the taps, their pads and the ungated arm. A tap drives a
# gate. Tree buffers below the ungated arm are left out.
proc table_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
set trunk_nets {}
set tap_cells {}
dict for {region gate} $gates {
  set net [[$gate findITerm CLK] getNet]
  set driver [table_driver $net]
  if { $driver ne "" } {
    dict set tap_cells [[$driver getInst] getName] 1
  }
  while { $net ne "NULL" && $driver ne "" } {
    dict set trunk_nets [$net getName] 1
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set net [$input getNet]
    set driver [table_driver $net]
  }
  dict set trunk_nets [$net getName] 1
}
set kept {}
foreach row $rows {
  lassign $row kind region clock iterm
  if { $kind eq "buffer" } {
    if { $clock ne "clk_core" || $region ne "always_on" || ![dict exists $trunk_nets [[$iterm getNet] getName]] } {
      continue
    }
    set kind [expr { [dict exists $tap_cells [[$iterm getInst] getName]] ? "tap" : "trunk" }]
  }
  lappend kept [list $kind $region $clock $iterm]
}
set rows $kept

set file [open $::env(CLOCK_TABLE) w]
puts $file "kind,region,clock,instance,pin,cell,x_um,y_um,early_ps,late_ps,rule"
foreach row $rows {
  lassign $row kind region clock iterm
  set inst [$iterm getInst]
  set rule ""
  if { $kind in {trunk tap} } {
    set ndr [[[table_output $inst] getNet] getNonDefaultRule]
    set rule [expr { $ndr eq "NULL" ? "" : [$ndr getName] }]
  }
  lassign [table_location $iterm] x y
  puts $file [format "%s,%s,%s,%s,%s,%s,%.3f,%.3f,%.2f,%.2f,%s" $kind $region $clock [$inst getName] \
    [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [table_arrival $iterm min] \
    [table_arrival $iterm max] $rule]
}
close $file

# Each gate's enable: the latest path from a register, and the latest from
# a register outside the reset synchronizers, which force every gate on in
# reset. For each, the start register's clock against the gate's own input,
# which is what the enable loses to the subtree, and the gating slack.
proc table_clock_pin { pin } {
  set name [get_full_name $pin]
  set inst [$::table_block findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
  if { $inst eq "NULL" } {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [table_is_leaf $iterm] } {
      return $iterm
    }
  }
  return ""
}

set file [open $::env(CLOCK_GATES) w]
puts $file "region,gate,kind,enable_start,start_clock_late_ps,gate_clock_early_ps,subtree_lost_ps,setup_slack_ps"
dict for {region inst} $gates {
  set enable [sta::db_to_sta_pin [$inst findITerm ENA]]
  set paths [find_timing_paths -to $enable -path_delay max -group_path_count 200 -endpoint_path_count 200 \
    -unique_paths_to_endpoint]
  set gate_early [table_arrival [$inst findITerm CLK] min]
  foreach kind {any functional} {
    set found ""
    foreach path $paths {
      set clock_pin [table_clock_pin [get_property $path startpoint]]
      if { $clock_pin eq "" } {
        continue
      }
      if { $kind eq "functional" && [string match *reset_sync* [[$clock_pin getInst] getName]] } {
        continue
      }
      set found [list $path $clock_pin]
      break
    }
    if { $found eq "" } {
      table_fail "no timed path from a register ($kind) ends at [$inst getName]/ENA"
    }
    lassign $found path clock_pin
    set start_late [table_arrival $clock_pin max]
    puts $file [format "%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $region [$inst getName] $kind \
      [[$clock_pin getInst] getName] $start_late $gate_early \
      [expr { $start_late - $gate_early }] [expr { [get_property $path slack] * $table_ps }]]
  }
}
close $file
