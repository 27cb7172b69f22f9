# Lane columns give up their members after global placement, before the scan
# chains are stitched

set block [ord::get_db_block]

# The placer keeps every cell outside a group out of the group's region, so
# with the groups in place the shared cells and the lanes' bus stages were
# crowded into the strips and the spine, and global routing overflowed there.
# The lane registers are therefore held where the fenced placement put them,
# the groups go, and the rest is placed again around them, free to use the
# columns.
set held {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [$inst findITerm CLK] != "NULL" } {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    odb::dbGroup_destroy $group
  }
}

# Sized fences are regions of their own, which go with their groups
foreach region [$block getRegions] {
  if { [string match *_fence [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}
puts "lane_release: [llength $held] lane registers held, the other cells placed again"

global_placement -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -routability_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]
