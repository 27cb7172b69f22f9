# After the tree: macro clock pins back on it, subtrees balanced, then timing
# repair against the constraints with the tree's latencies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {clock_macro_pins clock_tree_roots} {
  if { ![info exists ::$name] } {
    error "post_cts: the trunk step left no $name"
  }
}
if { ![info exists ::env(CLOCK_TREE_SDC)] } {
  error "post_cts: CLOCK_TREE_SDC names no constraints file"
}

proc is_repeater { inst } {
  global repeater_master
  set master [[$inst getMaster] getName]
  if { ![info exists repeater_master($master)] } {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set repeater_master($master) [expr { $cell ne "" && ([get_property $cell is_buffer] \
      || [get_property $cell is_inverter]) }]
  }
  return $repeater_master($master)
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "post_cts: [$inst getName] has no output"
}

# Nets and sink pins of the tree below a net, through buffers and inverters
proc tree_below { net } {
  set nets {}
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        if { [is_repeater [$iterm getInst]] } {
          lappend next [[output_iterm [$iterm getInst]] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set queue $next
  }
  return [list $nets $sinks]
}

proc late_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Distance of a macro's clock from its target, or a large penalty where the
# edge at its pins is slower than the limit
proc macro_error { pin target slew_limit } {
  set slew [get_property [sta::db_to_sta_pin $pin] slew_max_rise]
  set error [expr { abs([late_arrival $pin] - $target) }]
  if { $slew > $slew_limit } {
    set error [expr { $error + 1000.0 + $slew }]
  }
  return $error
}

proc register_midpoint { sinks } {
  set earliest inf
  set latest -inf
  foreach iterm $sinks {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [late_arrival $iterm]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
  if { $latest < $earliest } {
    error "post_cts: a subtree has no registers"
  }
  return [expr { ($earliest + $latest) / 2.0 }]
}

proc register_spread { sinks } {
  set earliest inf
  set latest -inf
  foreach iterm $sinks {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      set arrival [late_arrival $iterm]
      set earliest [expr { min($earliest, $arrival) }]
      set latest [expr { max($latest, $arrival) }]
    }
  }
  return [expr { $latest - $earliest }]
}

proc add_buffer_at_root { root master name } {
  set block [ord::get_db_block]
  set driver [$root getFirstOutput]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$root getITerms] {
    if { $iterm ne $driver } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $output
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Core M5 straps, clear of the macros. The grid's halo leaves up to 6.4 um of
# bare rail at a channel's edge, and a macro clock buffer there raised the
# rail's drop four times over (run r39), so the buffer goes under a strap
# once its place is chosen. Choosing among places already under straps moved
# the macro clocks by up to 23 ps (run r41).
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}
set ::core_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" } {
      continue
    }
    set strap_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set over_macro 0
    foreach macro $macro_boxes {
      if { $strap_x > [$macro xMin] && $strap_x < [$macro xMax]
        && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax] } {
        set over_macro 1
      }
    }
    if { !$over_macro } {
      lappend ::core_straps [list $strap_x [$box yMin] [$box yMax]]
    }
  }
}
if { [llength $::core_straps] == 0 } {
  error "post_cts: no core M5 straps on VSS"
}

proc under_strap { x y width } {
  set best_x $x
  set best_distance inf
  foreach strap $::core_straps {
    lassign $strap strap_x y_min y_max
    if { $y >= $y_min && $y <= $y_max && abs($strap_x - $x) < $best_distance } {
      set best_distance [expr { abs($strap_x - $x) }]
      set best_x $strap_x
    }
  }
  return [expr { $best_x - $width / 2 }]
}

# Macro clock pins, each macro on a buffer of its own. The nets tried for
# its input are those on the way from the nearest registers up to the gate,
# with the buffer beside the net's driver or beside the macro. The place is
# kept that brings the pins closest to macro_lead before the registers'
# midpoint, with an edge under macro_slew_limit there and least delay added
# to the registers that the net already drives. The buffer's size is then
# chosen the same way. Early macro clocks leave room for the macros' hold at
# their inputs.
set macro_lead 20.0
set macro_slew_limit 50.0
set macro_cell BUFx12f_ASAP7_75t_SL
set macro_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set nearest_registers 6
set macro_pins {}
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins [list $inst_name $root_name] $pin_name
}
dict for {key pin_names} $macro_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  if { $inst == "NULL" || $root == "NULL" } {
    error "post_cts: $inst_name or $root_name is gone"
  }
  if { ![info exists tree($root_name)] } {
    set tree($root_name) [tree_below $root]
    set register_middle($root_name) [register_midpoint [lindex $tree($root_name) 1]]
  }
  set target [expr { $register_middle($root_name) - $macro_lead }]

  set name [string map {\\ "" [ _ ] _ . _} $inst_name]_clock
  set pins [lmap pin_name $pin_names { $inst findITerm $pin_name }]
  lassign [iterm_centre [lindex $pins 0]] pin_x pin_y
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_cell] ${name}_buffer]
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  $buffer setPlacementStatus PLACED

  set distances {}
  foreach iterm [lindex $tree($root_name) 1] {
    lassign [iterm_centre $iterm] x y
    lappend distances [list $iterm [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
  }
  set candidates {}
  foreach entry [lrange [lsort -real -index 1 $distances] 0 [expr { $nearest_registers - 1 }]] {
    set net [[lindex $entry 0] getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { [lsearch -exact $candidates $net] < 0 } {
        lappend candidates $net
      }
      if { $net eq $root || $driver == "NULL" } {
        break
      }
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    }
  }
  set places {}
  foreach net $candidates {
    lappend places [list $net - {*}[iterm_centre [$net getFirstOutput]]]
    lappend places [list $net - $pin_x $pin_y]
  }
  set best_error inf
  foreach candidate $places {
    lassign $candidate net - x y
    [$buffer findITerm A] disconnect
    set neighbour [lindex [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]] 0]
    set before [late_arrival $neighbour]
    $buffer setLocation $x $y
    [$buffer findITerm A] connect $net
    set error [expr { [macro_error [lindex $pins 0] $target $macro_slew_limit] \
      + 4.0 * abs([late_arrival $neighbour] - $before) }]
    if { $error < $best_error } {
      set best_error $error
      set best $candidate
    }
  }
  lassign $best net - x y
  $buffer setLocation [under_strap $x $y [[$buffer getMaster] getWidth]] $y
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set best_size $macro_cell
  foreach size $macro_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set error [macro_error [lindex $pins 0] $target $macro_slew_limit]
    if { $error < $best_error } {
      set best_error $error
      set best_size $size
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_size]
  puts [format "post_cts: %-56s on %-24s %6.1f ps, target %6.1f, slew %5.1f" $inst_name \
    [$net getName] [late_arrival [lindex $pins 0]] $target \
    [get_property [sta::db_to_sta_pin [lindex $pins 0]] slew_max_rise]]
}

# Subtrees balanced at the midpoint of their registers' arrivals. An early
# subtree gets buffers at its root, each sized to land closest to the
# latest midpoint.
set pad_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set pad_cell BUFx4f_ASAP7_75t_SL
set tolerance 3.0
set variant [expr { [info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "" }]
set trunk_variant [string match *_trunk $variant]
dict for {region root_name} $::clock_tree_roots {
  set root [$block findNet $root_name]
  set tree($root_name) [tree_below $root]
  set midpoint($region) [register_midpoint [lindex $tree($root_name) 1]]
  puts [format "post_cts: %-9s registers' midpoint %6.1f ps" $region $midpoint($region)]
}
set latest [lindex [lsort -real [lmap {region value} [array get midpoint] { set value }]] end]
dict for {region root_name} $::clock_tree_roots {
  set root [$block findNet $root_name]
  set reference [lindex [lsearch -all -inline -not -exact [$root getITerms] [$root getFirstOutput]] 0]
  set start [late_arrival $reference]
  set count 0
  while { $latest - $midpoint($region) > $tolerance && $count < 16 } {
    set buffer [add_buffer_at_root $root $pad_cell ${root_name}_pad$count]

    # The first pad takes over the subtree's first level from the gate.
    # Sized for delay it came out BUFx2 on 97 um of wire, and lane 0's
    # registers spread over 21 ps behind it against 2 ps as built (run
    # r50). With the _trunk variants it is sized for the narrowest spread
    # of the registers, and the pads ahead of it for delay.
    if { $trunk_variant && $count == 0 } {
      set sinks [lindex $tree($root_name) 1]
      set best_spread inf
      foreach size $pad_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set spread [register_spread $sinks]
        if { $spread < $best_spread - 0.5 } {
          set best_spread $spread
          set best_size $size
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best_size]
      incr count
      set midpoint($region) [register_midpoint $sinks]
      set start [late_arrival $reference]
      puts [format "post_cts: %-9s first pad %s, registers within %.1f ps" $region $best_size $best_spread]
      continue
    }
    set best_error inf
    foreach size $pad_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set shifted [expr { $midpoint($region) + [late_arrival $reference] - $start }]
      if { abs($latest - $shifted) < $best_error } {
        set best_error [expr { abs($latest - $shifted) }]
        set best_size $size
      }
    }

    # A pad that overshoots by more than the gap it closes is taken out again
    if { $best_error >= $latest - $midpoint($region) } {
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if { ![$iterm isOutputSignal] } {
          $iterm disconnect
          $iterm connect $root
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    incr count
    set midpoint($region) [expr { $midpoint($region) + [late_arrival $reference] - $start }]
    set start [late_arrival $reference]
  }
  puts [format "post_cts: %-9s %2d buffers at the root, midpoint %6.1f ps" $region $count $midpoint($region)]
}

# Every cell of the clock network stays as it is through repair
foreach {region root_name} [concat $::clock_tree_roots [list pclk [[[$block findBTerm pclk] getNet] getName]]] {
  foreach net [lindex [tree_below [$block findNet $root_name]] 0] {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      set_dont_touch [sta::db_to_sta_inst [$driver getInst]]
    }
  }
}

# The scan_en tree was built before the trunk moved the regional gates to
# their taps, and held fixed since. Its gate branches are now long, so it is
# released for the slew repair after global routing.
foreach inst [$block getInsts] {
  if { [string match scan_en_buffer_* [$inst getName]] } {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

# Timing-driven placement rebuffers nets, and can leave an input port on its
# logic beside a new buffer (cpl_ready in run r11). Such a port gets its
# buffer back.
set port_cell BUFx4f_ASAP7_75t_SL
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]] } {
    continue
  }
  set pin_box [$bterm getBBox]
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $port_cell -net [sta::get_full_name [get_nets -of_objects [get_ports [$bterm getName]]]] \
    -location [list [expr { [$pin_box xMin] / double($dbu) }] [expr { [$pin_box yMin] / double($dbu) }]] \
    -buffer_name port_${name}_buffer -net_name port_${name}
  puts "post_cts: input [$bterm getName] had no port buffer, one inserted"
}

# Port buffers stay, so that no repair rewrites a port into its logic. Since
# repair then cannot size them either, each is sized here for the wire it
# drives: placement had left some buffers of east outputs in lane 0, and
# their 200 um of wire reached 513 ps of slew at SS (run r13).
proc driven_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      foreach load [[$iterm getNet] getITerms] {
        set pin [sta::db_to_sta_pin $load]
        set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      }
    }
  }
  return $worst
}
set port_sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}
set port_slew_target 120.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![is_repeater $inst] || [$inst isDoNotTouch] } {
    continue
  }
  if { [string match BUF* [[$inst getMaster] getName]] && [driven_slew $inst] > $port_slew_target } {
    foreach size $port_sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      if { [driven_slew $inst] <= $port_slew_target } {
        break
      }
    }
  }
  set_dont_touch [sta::db_to_sta_inst $inst]
}

# Constraints again, now with propagated clocks and port budgets that
# follow the tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# Reset pins' clear pins on a branch of their own, and their port gates at
# the output pins on chains of inverters. The chains keep to the upper
# layers, which the router's own command gives them, and the nets that
# repair puts behind them take those layers over.
source [file join [file dirname [info script]] reset_pins.tcl]
if { ![info exists ::env(ROUTE_BOUNDS_TCL)] || ![file readable $::env(ROUTE_BOUNDS_TCL)] } {
  error "post_cts: ROUTE_BOUNDS_TCL names no readable script"
}
source $::env(ROUTE_BOUNDS_TCL)
set reset_ports [reset_ports]
foreach bterm $reset_ports {
  reset_branch $bterm $port_cell
  set trunk_nets [reset_trunk $bterm 60 70]
  bound_net_layers [lmap net $trunk_nets { get_nets [$net getName] }] $::env(RESET_TRUNK_LAYERS)
}
estimate_parasitics -placement
foreach bterm $reset_ports {
  reset_size_trunk $bterm 60
}

# Setup at the slow corner and hold at the fast one. The nets to the reset
# pins' port gates are held from hold repair on, since global routing's
# repair takes setup and hold in one call, and the repair stage after
# routing releases them for its other repairs.
set cells_before [llength [$block getInsts]]
repair_timing_helper -setup
hold_reset_nets 1
repair_timing_helper -hold
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "post_cts: repair added [expr { [llength [$block getInsts]] - $cells_before }] cells"

# Legalizing spreads a chain of pads that stood on one spot, so a subtree
# with many pads comes out late: the ungated one was 23 ps behind the gated
# ones in run r11. While the latest subtree is more than the tolerance
# behind the next, its first pad is taken out again.
proc subtree_midpoints { } {
  set block [ord::get_db_block]
  set midpoints {}
  dict for {region root_name} $::clock_tree_roots {
    dict set midpoints $region [register_midpoint [lindex [tree_below [$block findNet $root_name]] 1]]
  }
  return $midpoints
}
for { set trim 0 } { $trim < 4 } { incr trim } {
  set midpoints [subtree_midpoints]
  set order [lsort -real -decreasing -stride 2 -index 1 $midpoints]
  lassign $order late_region late_midpoint - next_midpoint
  if { $late_midpoint - $next_midpoint <= $tolerance } {
    break
  }
  set root [$block findNet [dict get $::clock_tree_roots $late_region]]
  set pad NULL
  foreach iterm [$root getITerms] {
    if { [string match *_pad*_buffer [[$iterm getInst] getName]] && [$iterm isInputSignal] } {
      set pad [$iterm getInst]
    }
  }
  if { $pad == "NULL" } {
    break
  }

  # A pad that is slower than twice the gap would leave the subtree further
  # off early than it was late: always_on went from 3.1 ps late to 18 ps
  # early that way (run r26).
  set pad_delay [expr { [late_arrival [$pad findITerm Y]] - [late_arrival [$pad findITerm A]] }]
  if { $pad_delay > 2.0 * ($late_midpoint - $next_midpoint) } {
    break
  }
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $root
      $load setDoNotTouch $held
    }
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  detailed_placement
  estimate_parasitics -placement
  puts [format "post_cts: %-9s one pad taken out, it was %.1f ps behind" $late_region \
    [expr { $late_midpoint - $next_midpoint }]]
}
dict for {region value} [subtree_midpoints] {
  puts [format "post_cts: %-9s registers' midpoint %6.1f ps after repair" $region $value]
}
report_worst_slack -max
report_worst_slack -min
report_tns
