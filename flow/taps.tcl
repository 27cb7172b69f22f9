# Row cutting and well taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width [expr { 4.0 * $tap_width / $dbu }]

# The stock tap placement leaves rows under 14 um without taps, and the rows
# in the regfile channels and beside the macros are that short. We put a tap
# at both ends of every row piece and at most 25 um apart in between.
set tap_pitch 25.0
set tap_count 0
set row_index 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set sites [$row getSiteCount]
  lassign [$row getOrigin] row_x row_y
  set step [expr { max(1, int($tap_pitch * $dbu / $site_width)) }]
  set tap_sites [expr { $tap_width / $site_width }]
  set last [expr { $sites - $tap_sites }]

  # Sites of the taps in this row piece, both ends included
  set positions {}
  for { set site_index 0 } { $site_index + $tap_sites <= $last } { incr site_index $step } {
    lappend positions $site_index
  }
  lappend positions $last

  foreach site_index $positions {
    set tap [odb::dbInst_create $block $tap_master TAP_${row_index}_$site_index]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr { $row_x + $site_index * $site_width }] $row_y
    $tap setPlacementStatus LOCKED
    incr tap_count
  }
  incr row_index
}
puts "taps: $tap_count taps in $row_index row pieces"
