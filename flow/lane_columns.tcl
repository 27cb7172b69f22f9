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
foreach lane $lane_numbers {
  set region [$block findRegion lane$lane]
  set group [odb::dbGroup_create $region lane${lane}_cells]
  set members 0
  set member_area 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![info exists owner_of($inst)] || $owner_of($inst) ne "lane$lane" } {
      continue
    }
    $group addInst $inst
    incr members
    set master [$inst getMaster]
    set member_area [expr { $member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  puts [format "floorplan: lane%d column holds %d cells of %.1f um2" $lane $members $member_area]
}
