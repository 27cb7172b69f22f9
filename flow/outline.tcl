# Die and core outline, fixed at RTL freeze

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
if { $site == "NULL" } {
  error "outline: no site $::env(PLACE_SITE)"
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# The outline is sized from the cell and macro area of the netlist frozen at
# RTL freeze, never from the netlist at hand, so that a later netlist keeps
# the die that chip integration has.
set frozen_area $::env(OUTLINE_CELL_AREA)
set core_area [expr { $frozen_area / ($::env(OUTLINE_UTILIZATION) / 100.0) }]

# A die of height h and width a*h, with the margin m on every side, holds
# (a*h - 2m)(h - 2m) of core. Setting that to the core area gives
# a*h^2 - 2m(a + 1)h + 4m^2 - core = 0, whose larger root is the height.
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(CORE_MARGIN)
set b [expr { 2.0 * $margin * ($aspect + 1.0) }]
set c [expr { 4.0 * $margin * $margin - $core_area }]
set die_height [expr { ($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
set die_width [expr { $aspect * $die_height }]

# The core is rounded up to whole rows and sites. The margin is a whole
# number of rows and sites too, so the die stays on both grids.
foreach pitch [list $site_width $row_height] {
  set steps [expr { $margin / $pitch }]
  if { abs($steps - round($steps)) > 1e-6 } {
    error "outline: margin $margin um is not a whole number of $pitch um steps"
  }
}
set core_width [expr { ceil(($die_width - 2.0 * $margin) / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil(($die_height - 2.0 * $margin) / $row_height - 1e-6) * $row_height }]
set die_width [expr { $core_width + 2.0 * $margin }]
set die_height [expr { $core_height + 2.0 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
puts [format "outline: die %.3f x %.3f um (%.1f um2, aspect %.4f), core %.3f x %.3f um (%.1f um2), %.2f%% of it for %.1f um2" \
  $die_width $die_height [expr { $die_width * $die_height }] [expr { $die_width / $die_height }] \
  $core_width $core_height [expr { $core_width * $core_height }] \
  [expr { 100.0 * $frozen_area / ($core_width * $core_height) }] $frozen_area]
