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

# Clock layers of the _trunk variants, as in the tree step (clock_trunk.tcl)
if { [info exists ::env(FLOORPLAN)] && [string match *_trunk $::env(FLOORPLAN)] } {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
