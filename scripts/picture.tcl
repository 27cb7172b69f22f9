# Layout pictures: placed and routed views and the congestion map

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set routed [expr { [info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED) }]

# Shapes of the routed view, which scripts/routed_picture.py draws. Each cell
# takes the region of its unit as the floorplan assigns it, and what the
# floorplan leaves unassigned (tie cells, a few gates) goes to the spine, as
# it does there. Fill and tap cells are left out.
proc write_box { channel kind label box } {
  puts $channel "$kind $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if { $routed } {
  source [file join [file dirname [info script]] .. flow unit_regions.tcl]
  set shapes [open $::env(PICTURE_DIR)/[file rootname [file tail $::env(PICTURE_DEF)]]_routed.txt w]
  puts $shapes "units [$block getDefUnits]"
  write_box $shapes die - [$block getDieArea]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      write_box $shapes region [$region getName] $box
    }
  }

  # Cells and macros
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      write_box $shapes macro - [$inst getBBox]
    } elseif { [string match clk_core_*_buffer [$inst getName]] } {
      write_box $shapes trunk cell [$inst getBBox]
    } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
      set region [expr { [info exists region_of($inst)] ? $region_of($inst) : "spine" }]
      write_box $shapes cell $region [$inst getBBox]
    }
  }

  # Clock trunk: the pin's net and every net that a trunk buffer drives
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { [$net getName] ne "clk_core" && ($driver == "NULL"
         || ![string match clk_core_*_buffer [[$driver getInst] getName]]) } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      error "picture: trunk net [$net getName] has no routed wire"
    }
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $segment] } {
        set shape [$segment cget -shape]
        if { ![$shape isVia] } {
          write_box $shapes trunk [[$shape getTechLayer] getName] $shape
        }
      }
    }
  }

  # Top straps
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach strap [$swire getWires] {
        if { ![$strap isVia] && [[$strap getTechLayer] getName] in {M8 M9} } {
          write_box $shapes strap [[$strap getTechLayer] getName] $strap
        }
      }
    }
  }
  close $shapes
}

set name [file rootname [file tail $::env(PICTURE_DEF)]]
set width [[[ord::get_db_block] getBBox] getDX]
set resolution [expr { [ord::dbu_to_microns $width] / 1600.0 }]

# Congestion from a global route of the placed cells
set congestion [expr { [info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION) }]
if { $congestion } {
  set_routing_layers -signal $::env(PICTURE_LAYERS)
  global_route -allow_congestion -congestion_iterations 5
}

# The views are drawn in an offscreen window, which the flow opens for them
proc save_views { name resolution congestion } {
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
}

gui::show "save_views $name $resolution $congestion" false
