# Layout pictures: placed and routed views and the congestion map

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set name [file rootname [file tail $::env(PICTURE_DEF)]]
set width [[[ord::get_db_block] getBBox] getDX]
set resolution [expr { [ord::dbu_to_microns $width] / 1600.0 }]

# Congestion from a global route of the placed cells
set congestion [expr { [info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) }]
if { $congestion } {
  set_routing_layers -signal $::env(PICTURE_LAYERS)
  global_route -allow_congestion -congestion_iterations 5
}

set routed [expr { [info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED) }]

# The views are drawn in an offscreen window, which the flow opens for them
proc save_views { name resolution congestion routed } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Placement, with the supply straps off so that the cells show
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_layout.png

  # Power grid alone
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_grid.png

  # Over a macro the blocked lower layers read as full, so the busiest upper
  # layer gets a map of its own.
  if { $congestion } {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_congestion.png
    gui::set_heatmap Routing Layer M6
    save_image -resolution $resolution $::env(PICTURE_DIR)/${name}_congestion_M6.png
  }

  # Routed layout at the README's width. Every signal wire at full strength
  # hides the floorplan, so signals and the lower straps are left out. M1
  # shows where the standard cells stand, the macros are filled, the clock
  # trunk is drawn on top and the M8 and M9 straps are a faint veil.
  if { $routed } {
    gui::clear_highlights -1
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/M1" visible true
    gui::set_display_controls "Layers/M1" color "#3c6e78ff"
    foreach layer {M8 M9} {
      gui::set_display_controls "Layers/$layer" visible true
      gui::set_display_controls "Layers/$layer" color "#f0e0b02a"
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        gui::highlight_inst [$inst getName] 4
      } elseif { [string match clk_core_*_buffer [$inst getName]] } {
        gui::highlight_inst [$inst getName] 1
      }
    }
    foreach net [$block getNets] {
      if { [regexp {^clk_core(_trunk|_.*_arm|_.*_tap|_.*_pad[0-9]*)?$} [$net getName]] } {
        gui::highlight_net [$net getName] 1
      }
    }
    set width [ord::dbu_to_microns [[$block getBBox] getDX]]
    save_image -resolution [expr { $width / 800.0 }] $::env(PICTURE_DIR)/${name}_routed.png
  }
}

gui::show "save_views $name $resolution $congestion $routed" false
