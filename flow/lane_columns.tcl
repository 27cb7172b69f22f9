# Lane columns as placement regions, sourced by floorplan.tcl

# Members of each lane's group: the registers behind the lane's own gate and
# the gates that feed them. Unnamed gates take the owner of the first named
# cell that they feed, as in unit_regions.tcl. The lane's read, write and
# response stages run on the shared gate and stay free, like every cell
# that later steps add (port, repair and tree buffers).
array unset owner_of
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [regexp {^g_lane\\?\[([0-9]+)\\?\]\.(u_lane\.|lane_reset)} $name -> lane] } {
    set owner_of($inst) lane$lane
  } elseif { [string first . $name] > 0 } {
    set owner_of($inst) other
  } else {
    continue
  }
  lappend queue $inst
}
while { [llength $queue] > 0 } {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver != "NULL" && ![info exists owner_of([$driver getInst])] } {
        set owner_of([$driver getInst]) $owner_of($inst)
        lappend next [$driver getInst]
      }
    }
  }
  set queue $next
}

# The legalizer keeps every cell outside a group out of the group's region,
# so the groups hold only through global placement (lane_release.tcl).
set sized [string match lane_sized* $variant]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}

proc free_area { x0 y0 x1 y1 macro_boxes } {
  set free [expr { ($x1 - $x0) * ($y1 - $y0) }]
  foreach box $macro_boxes {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    set overlap_x [expr { min($x1, $macro_x1) - max($x0, $macro_x0) }]
    set overlap_y [expr { min($y1, $macro_y1) - max($y0, $macro_y0) }]
    if { $overlap_x > 0 && $overlap_y > 0 } {
      set free [expr { $free - $overlap_x * $overlap_y }]
    }
  }
  return $free
}

foreach lane $lane_numbers {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![info exists owner_of($inst)] || $owner_of($inst) ne "lane$lane" } {
      continue
    }
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr { $member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }

  # Sized fences. The whole column left the lane at 46% while the cells
  # outside the fences stood at 84% in the strips and the spine, where the
  # bus stages and the tap's data pipe were packed (run r50). The fence is
  # therefore trimmed equally at both column edges until the lane's cells
  # fill it at the planned density, and the bands beside the short stacks
  # stay open for the bus stages and the other shared cells.
  lassign [dict get $boxes lane$lane] x0 y0 x1 y1
  if { $sized } {
    set fence_area [expr { $member_area / $region_density }]
    set trim 0.0
    while { [free_area [expr { $x0 + $trim + $site_width }] $y0 [expr { $x1 - $trim - $site_width }] $y1 \
      $macro_boxes] >= $fence_area } {
      set trim [expr { $trim + $site_width }]
    }
    set x0 [snap [expr { $x0 + $trim }] $core_x0 $site_width]
    set x1 [expr { $x0 + floor(($x1 - $trim - $x0) / $site_width + 1e-6) * $site_width }]
    set region [odb::dbRegion_create $block lane${lane}_fence]
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  } else {
    set region [$block findRegion lane$lane]
  }

  set group [odb::dbGroup_create $region lane${lane}_cells]
  foreach inst $members {
    $group addInst $inst
  }
  set free [free_area $x0 $y0 $x1 $y1 $macro_boxes]
  puts [format "floorplan: lane%d fence x %.2f to %.2f holds %d cells of %.1f um2, density %.3f" $lane $x0 $x1 \
    [llength $members] $member_area [expr { $member_area / $free }]]
}
