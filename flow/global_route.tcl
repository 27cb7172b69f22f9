# Before global routing. Repair after global routing keeps a fifth of the slew
# limit in hand: the detailed router's detours through the crowded channels
# lengthened the wires of repair and hold buffers there, and extraction of the
# routed layout put 37 to 105 pins over the 320 ps limit at SS that the
# estimates had passed (runs r11 and r17).
set ::env(SLEW_MARGIN) 20

# A run that tests the layout's margin can move every trunk cell by
# TRUNK_SHIFT um in x (a whole number of sites) and legalize the cells
# around them, as a second legalization of the trunk did in run r23. Unset,
# the flow is unchanged.
if { [info exists ::env(TRUNK_SHIFT)] && $::env(TRUNK_SHIFT) ne "" } {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set shift [expr { round($::env(TRUNK_SHIFT) * [$block getDbUnitsPerMicron] / [$site getWidth]) \
    * [$site getWidth] }]
  set trunk {}
  foreach inst [$block getInsts] {
    if { [string match clk_core_*_buffer [$inst getName]] } {
      set status [$inst getPlacementStatus]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { $x + $shift }] $y
      $inst setPlacementStatus $status
      lappend trunk [$inst getName]
    }
  }
  if { [llength $trunk] == 0 } {
    error "global_route: TRUNK_SHIFT is set, but the design has no trunk cells"
  }
  detailed_placement
  check_placement -verbose
  puts "global_route: [llength $trunk] trunk cells moved by [expr { $shift / double([$block getDbUnitsPerMicron]) }] um"
}

# The router's bound on a net's length is not an OpenROAD command, so it
# comes from the tool's include as ROUTE_BOUNDS_TCL.
if { ![info exists ::env(ROUTE_BOUNDS_TCL)] || ![file readable $::env(ROUTE_BOUNDS_TCL)] } {
  error "global_route: ROUTE_BOUNDS_TCL names no readable script"
}
source $::env(ROUTE_BOUNDS_TCL)
set block [ord::get_db_block]

# Bound of 5% plus 4 um over the half perimeter of a net's cells
proc length_bound { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set half_perimeter [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { 1.05 * $half_perimeter + 4.0 }]
}

# Clock layers of the _trunk variants and of the spines below every gate, as
# in the tree step (clock_trunk.tcl)
if { ([info exists ::env(FLOORPLAN)] && [string match *_trunk $::env(FLOORPLAN)])
  || ([info exists ::env(CLOCK_SPINES)] && $::env(CLOCK_SPINES) ne "") } {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  # Trunk nets go first, within the clock layers, and within their length
  # bound. Without a bound the lane 0 arm was globally routed round the
  # crowded M6 band at the branch point, partly on M2 and M3, and reached
  # its gate 31 ps behind the shared one once routed (run r62).
  set bounded 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { $name ne "clk_core_trunk" && ![string match clk_core_*_arm $name] \
      && ![string match clk_core_*_spine $name] } {
      continue
    }
    set limit [length_bound $net]
    bound_net_length [get_nets $name] $limit $::env(CLOCK_LAYERS)
    puts [format "global_route: %-24s at most %6.1f um" $name $limit]
    incr bounded
  }
  if { $bounded == 0 } {
    error "global_route: no trunk nets found"
  }
}

# The chains from the reset pins to their port gates go first too, within
# their layers and length bounds. With their layers alone, 8 of their 28
# nets were routed 17% to 110% longer than their pins' half perimeter, on
# the west and east runs, and rst_core_n reached src_rready 72 ps later
# once routed than in the tree step's estimate.
source [file join [file dirname [info script]] reset_pins.tcl]
set bounded 0
foreach bterm [reset_ports] {
  foreach net [reset_gate_nets $bterm] {
    bound_net_length [get_nets [$net getName]] [length_bound $net] $::env(RESET_TRUNK_LAYERS)
    incr bounded
  }
}
puts "global_route: $bounded nets of the reset pins' chains bounded"
