# Lane registers outside their columns, and the units that pull them there

foreach variable {SPREAD_DB} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "SPREAD FAIL input: $variable is not given"
    exit 1
  }
}
read_db $::env(SPREAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc centre_x { inst } {
  set box [$inst getBBox]
  return [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# Lane columns from the floorplan regions
set lanes {}
foreach region [$block getRegions] {
  if { [regexp {^lane([0-9]+)$} [$region getName] -> lane] } {
    set box [lindex [$region getBoundaries] 0]
    set column($lane) [list [to_um [$box xMin]] [to_um [$box xMax]]]
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
if { [llength $lanes] == 0 } {
  puts "SPREAD FAIL input: the floorplan has no lane regions"
  exit 1
}

# Unit of a named cell: the lane's own units one level below u_lane, the
# lane's bus stages, and the shared units by their top instance
proc named_unit { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {^g_lane\[([0-9]+)\]\.u_lane\.(u_[a-z_]+)} $name -> lane unit] } {
    return "lane$lane $unit"
  }
  if { [regexp {^g_lane\[([0-9]+)\]\.u_lane\.} $name -> lane] } {
    return "lane$lane u_lane"
  }
  if { [regexp {^g_lane\[([0-9]+)\]\.(u_[a-z_]+)} $name -> lane unit] } {
    return "lane$lane $unit"
  }
  if { [regexp {^g_lane\[([0-9]+)\]\.lane_reset} $name -> lane] } {
    return "lane$lane u_lane"
  }
  if { [regexp {^(u_[a-z_]+)\.} $name -> unit] } {
    return $unit
  }
  return ""
}

# Unnamed gates take the unit of the first named cell that they feed
array unset unit_of
set queue {}
foreach inst [$block getInsts] {
  set unit [named_unit [$inst getName]]
  if { $unit ne "" } {
    set unit_of($inst) $unit
    lappend queue $inst
  }
}
while { [llength $queue] > 0 } {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver != "NULL" && ![info exists unit_of([$driver getInst])] } {
        set unit_of([$driver getInst]) $unit_of($inst)
        lappend next [$driver getInst]
      }
    }
  }
  set queue $next
}

# A buffer or inverter belongs with the signal that it passes on, so it takes
# the unit of the first other cell behind it. Every flop has only an inverted
# output here, and its inverter would otherwise count with whatever load
# happened to be found first.
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
foreach inst [$block getInsts] {
  if { ![is_repeater $inst] } {
    continue
  }
  set source $inst
  for { set step 0 } { $step < 32 && [is_repeater $source] } { incr step } {
    set driver NULL
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
  }
  if { $source ne $inst && ![is_repeater $source] && [info exists unit_of($source)] } {
    set unit_of($inst) $unit_of($source)
  }
}

# Pull categories by the far unit
proc category { unit lane } {
  if { [string match "lane$lane u_read_stage" $unit] } {
    return "own read stage"
  }
  if { [string match "lane$lane u_write_stage" $unit] || [string match "lane$lane u_b_stage" $unit] } {
    return "own write stage"
  }
  if { [string match "lane$lane *" $unit] } {
    return "own lane"
  }
  switch -glob -- $unit {
    "lane* u_read_stage" - u_axi_read { return "read bus" }
    "lane* u_write_stage" - "lane* u_b_stage" - u_axi_write { return "write chain" }
    u_tap { return "host match" }
    u_scheduler { return "scheduler" }
    u_always_on { return "clock gates" }
    "lane*" { return "other lane" }
    default { return "other shared" }
  }
}

proc is_sequential { inst } {
  if { [[$inst getMaster] isBlock] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Registers and macros across the combinational logic from a register's data
# pins and its outputs, a few levels deep. Clock, scan and reset pins are
# left out, since scan is stitched after placement and the reset reaches
# every register alike. A gate is walked once in each direction, since the
# hold mux of a register lies on both its input and its output.
set skip_pins {CLK SE SI}
set depth_limit 6
set fanout_limit 64
proc cone_ends { start } {
  global skip_pins depth_limit fanout_limit
  set ends {}
  set seen [dict create [list $start 0] 1 [list $start 1] 1]
  set frontier {}
  foreach iterm [$start getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $skip_pins } {
      continue
    }
    lappend frontier [list $net [$iterm isOutputSignal]]
  }
  for { set depth 0 } { $depth < $depth_limit && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach item $frontier {
      lassign $item net forward
      set iterms [$net getITerms]
      if { [llength $iterms] > $fanout_limit } {
        continue
      }
      foreach iterm $iterms {
        if { $forward == [$iterm isOutputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getName] in $skip_pins } {
          continue
        }
        set inst [$iterm getInst]
        if { [dict exists $seen [list $inst $forward]] } {
          continue
        }
        dict set seen [list $inst $forward] 1
        if { [is_sequential $inst] } {
          lappend ends $inst
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] == $forward && [$other getNet] != "NULL" } {
            lappend next [list [$other getNet] $forward]
          }
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# Lane registers: where they stand, by unit
foreach inst [$block getInsts] {
  if { ![info exists unit_of($inst)] || ![regexp {^lane([0-9]+) (.*)$} $unit_of($inst) -> lane unit]
       || [[$inst getMaster] isBlock] || ![is_sequential $inst] } {
    continue
  }
  set x [centre_x $inst]
  lassign $column($lane) x0 x1
  set key "$lane $unit"
  if { ![info exists count($key)] } {
    set count($key) 0
    set outside($key) 0
    set sum($key) 0.0
    set west($key) inf
    set east($key) -inf
  }
  incr count($key)
  set sum($key) [expr { $sum($key) + $x }]
  set west($key) [expr { min($west($key), $x) }]
  set east($key) [expr { max($east($key), $x) }]
  if { $x < $x0 || $x > $x1 } {
    incr outside($key)
    lappend far($lane) $inst
  }
}
puts [format "SPREAD %-5s %-16s %7s %7s %8s %8s %8s" lane unit regs outside west_um east_um mean_um]
foreach key [lsort -dictionary [array names count]] {
  lassign $key lane unit
  puts [format "SPREAD %-5s %-16s %7d %7d %8.1f %8.1f %8.1f" $lane $unit $count($key) $outside($key) \
    $west($key) $east($key) [expr { $sum($key) / $count($key) }]]
}

# Each far register of a lane's own units counted once for every category of
# register or macro that its logic reaches outside the column, and once under
# the unit of its farthest such end
foreach lane $lanes {
  lassign $column($lane) x0 x1
  array unset reached
  array unset farthest
  set unreached 0
  set own_registers 0
  if { ![info exists far($lane)] } {
    set far($lane) {}
  }
  foreach inst $far($lane) {
    if { ![string match "lane$lane u_*" $unit_of($inst)] || [category $unit_of($inst) $lane] ne "own lane" } {
      continue
    }
    incr own_registers
    set categories {}
    set best ""
    set best_distance 0.0
    foreach end [cone_ends $inst] {
      if { ![info exists unit_of($end)] } {
        continue
      }
      set end_x [centre_x $end]
      set distance [expr { max($x0 - $end_x, $end_x - $x1, 0.0) }]
      if { $distance <= 0.0 } {
        continue
      }
      set name [category $unit_of($end) $lane]
      if { $name ni $categories } {
        lappend categories $name
      }
      if { $distance > $best_distance } {
        set best_distance $distance
        set best $unit_of($end)
      }
    }
    foreach name $categories {
      incr reached($name)
    }
    if { $best eq "" } {
      incr unreached
    } else {
      incr farthest($best)
    }
  }
  puts [format "PULL lane%s: %d registers of its own units outside x %.1f to %.1f um" $lane $own_registers $x0 $x1]
  foreach name [lsort [array names reached]] {
    puts [format "PULL lane%s reaches %-16s %6d" $lane $name $reached($name)]
  }
  foreach unit [lsort [array names farthest]] {
    puts [format "PULL lane%s farthest %-28s %6d" $lane $unit $farthest($unit)]
  }
  puts [format "PULL lane%s farthest %-28s %6d" $lane (nothing_outside) $unreached]
}

# Nets between a lane's own units and the rest, by category and direction,
# with their length as half the perimeter of their pins
array unset net_count
array unset net_length
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![info exists unit_of([$driver getInst])] } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] > 200 } {
    continue
  }
  set driver_unit $unit_of([$driver getInst])
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set keys {}
  foreach iterm $iterms {
    if { [[$iterm getMTerm] getName] in $skip_pins } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    if { $iterm eq $driver || ![info exists unit_of([$iterm getInst])] } {
      continue
    }
    set load_unit $unit_of([$iterm getInst])
    foreach {from to direction} [list $driver_unit $load_unit in $load_unit $driver_unit out] {
      if { [regexp {^lane([0-9]+) } $to -> lane] && [category $to $lane] eq "own lane"
           && [category $from $lane] ne "own lane" } {
        set key [list $lane [category $from $lane] $direction]
        if { $key ni $keys } {
          lappend keys $key
        }
      }
    }
  }
  set driver_key [expr { [regexp {^lane[0-9]+ (.*)$} $driver_unit -> unit] ? "lane* $unit" : $driver_unit }]
  set length_by_driver($driver_key) [expr { ([info exists length_by_driver($driver_key)] \
    ? $length_by_driver($driver_key) : 0.0) + [to_um [expr { $x1 - $x0 + $y1 - $y0 }]] }]
  foreach key $keys {
    incr net_count($key)
    set length [to_um [expr { $x1 - $x0 + $y1 - $y0 }]]
    set net_length($key) [expr { ([info exists net_length($key)] ? $net_length($key) : 0.0) + $length }]
  }
}
puts [format "NETS %-5s %-16s %-4s %6s %10s" lane category way nets length_um]
foreach key [lsort -dictionary [array names net_count]] {
  lassign $key lane name direction
  puts [format "NETS %-5s %-16s %-4s %6d %10.0f" $lane [string map {" " _} $name] $direction $net_count($key) $net_length($key)]
}

# Nets across the middle of each lane column, where the two inner regfile
# stacks stand back to back and leave few horizontal tracks, by driver unit
foreach lane $lanes {
  lassign $column($lane) x0 x1
  set middle [expr { round(($x0 + $x1) / 2.0 * $dbu) }]
  array unset crossing
  set total 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set iterms [$net getITerms]
    set driver [$net getFirstOutput]
    if { [llength $iterms] > 200 || $driver == "NULL" } {
      continue
    }
    set on_west 0
    set on_east 0
    foreach iterm $iterms {
      if { [[$iterm getMTerm] getName] in $skip_pins } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      if { [$box xMax] + [$box xMin] < 2 * $middle } {
        set on_west 1
      } else {
        set on_east 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if { [$box xMax] + [$box xMin] < 2 * $middle } {
        set on_west 1
      } else {
        set on_east 1
      }
    }
    if { !($on_west && $on_east) } {
      continue
    }
    set unit [expr { [info exists unit_of([$driver getInst])] ? $unit_of([$driver getInst]) : "(unassigned)" }]
    incr crossing($unit)
    incr total
  }
  puts [format "CROSS lane%s middle x %.1f um: %d nets" $lane [to_um $middle] $total]
  foreach unit [lsort [array names crossing]] {
    if { $crossing($unit) >= 20 } {
      puts [format "CROSS lane%s %-28s %6d" $lane [string map {" " _} $unit] $crossing($unit)]
    }
  }
}

# Wire length by the unit of each net's driver, over nets of up to 200 pins
foreach unit [lsort [array names length_by_driver]] {
  puts [format "LENGTH %-22s %10.0f" [string map {" " _} $unit] $length_by_driver($unit)]
}

# Cell shapes for the placed picture, by lane
if { [info exists ::env(SPREAD_SHAPES)] && $::env(SPREAD_SHAPES) ne "" } {
  set shapes [open $::env(SPREAD_SHAPES) w]
  puts $shapes "units $dbu"
  set die [$block getDieArea]
  puts $shapes "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $shapes "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set kind macro
      set label -
    } elseif { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      continue
    } elseif { [string match clk_core_*_buffer [$inst getName]] || [string match ICG* [$master getName]] } {
      set kind trunk
      set label -
    } else {
      set kind cell
      set label shared
      if { [info exists unit_of($inst)] && [regexp {^lane([0-9]+) (.*)$} $unit_of($inst) -> lane unit] } {
        set label [expr { $unit in {u_read_stage u_write_stage u_b_stage} ? "stage$lane" : "lane$lane" }]
      }
    }
    puts $shapes "$kind $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $shapes
}
puts "SPREAD done"
