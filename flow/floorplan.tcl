# Regions and macro placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Macros of each lane, by master and by the lane number in the instance name
set lane_regfiles {}
set lane_tags {}
set queue_ram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { $master eq "fakeram_256x128" } {
    lappend queue_ram $inst
    continue
  }
  if { ![regexp -nocase {lane[^0-9]*([0-9]+)} [$inst getName] -> lane] } {
    error "floorplan: macro [$inst getName] belongs to no lane"
  }
  switch $master {
    fakeregfile_128x64 { dict lappend lane_regfiles $lane [$inst getName] }
    fakeram7_128x64 { dict lappend lane_tags $lane $inst }
    default { error "floorplan: unexpected macro $master" }
  }
}
set lane_numbers [lsort -integer [dict keys $lane_regfiles]]
set lane_count [llength $lane_numbers]
if { [llength $queue_ram] != 1 } {
  error "floorplan: expected one fakeram_256x128, found [llength $queue_ram]"
}
foreach lane $lane_numbers {
  set regfiles {}
  foreach name [lsort -dictionary [dict get $lane_regfiles $lane]] {
    lappend regfiles [$block findInst $name]
  }
  dict set lane_regfiles $lane $regfiles
  set tag_count [expr { [dict exists $lane_tags $lane] ? [llength [dict get $lane_tags $lane]] : 0 }]
  if { [llength $regfiles] != 10 || $tag_count != 1 } {
    error "floorplan: lane $lane has [llength $regfiles] regfiles and $tag_count tag RAMs, expected 10 and 1"
  }
}

# Region of every cell, from its unit
source [file join [file dirname [info script]] unit_regions.tcl]

# Synthesized cell area of each region's units
set region_area [dict create north 0.0 south 0.0 west 0.0 east 0.0 spine 0.0]
foreach lane $lane_numbers {
  dict set region_area lane$lane 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set region [expr { [info exists region_of($inst)] ? $region_of($inst) : "spine" }]
  if { ![dict exists $region_area $region] } {
    dict set region_area $region 0.0
  }
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  dict set region_area $region [expr { [dict get $region_area $region] + $area }]
}

proc snap { value origin pitch } {
  return [expr { $origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch }]
}

# Heights of the north and south strips at the planned density, in whole rows
set region_density 0.60

# A strip keeps 6 um for its port registers and their wiring, however few
# cells its units have.
set least_strip 6.0
set regfile_master [[lindex [dict get $lane_regfiles [lindex $lane_numbers 0]] 0] getMaster]
set regfile_width [expr { [$regfile_master getWidth] / double($dbu) }]
set regfile_height [expr { [$regfile_master getHeight] / double($dbu) }]
set stack_depth 3
set stack_height [expr { $stack_depth * $regfile_height }]
foreach strip {south north} {
  set height [expr { max($least_strip, [dict get $region_area $strip] / $region_density / $core_width) }]
  set strip_height($strip) [expr { ceil($height / $row_height) * $row_height }]
}
set middle_height [expr { $core_height - $strip_height(south) - $strip_height(north) }]
if { $middle_height < $stack_height } {
  error "floorplan: the regfile stacks ($stack_height um) do not fit between the strips"
}

# Widths of the columns between them. Each asks for its cells at the planned
# density beside its macros, but never less than its macros and channels
# need. Space left over is shared in proportion, and a shortfall is taken
# from what the columns ask beyond that least width.
set least_channel 10.0
set queue_master [[lindex $queue_ram 0] getMaster]
set queue_width [expr { [$queue_master getWidth] / double($dbu) }]
set queue_height [expr { [$queue_master getHeight] / double($dbu) }]
set tag_master [[lindex [dict get $lane_tags [lindex $lane_numbers 0]] 0] getMaster]
set tag_area [expr { [$tag_master getWidth] * [$tag_master getHeight] / double($dbu * $dbu) }]
set least_lane [expr { 4 * $regfile_width + 2 * $least_channel + 2 * $site_width }]
set lane_macro_area [expr { 10 * $regfile_width * $regfile_height + $tag_area }]
set least(west) $least_strip
set least(east) $least_strip
set least(spine) [expr { $queue_width + $least_channel + $site_width }]
set wanted(west) [expr { [dict get $region_area west] / $region_density / $middle_height }]
set wanted(east) [expr { [dict get $region_area east] / $region_density / $middle_height }]
set wanted(spine) [expr { ([dict get $region_area spine] / $region_density \
  + $queue_width * $queue_height) / $middle_height }]
set columns {west spine east}
foreach lane $lane_numbers {
  lappend columns lane$lane
  set least(lane$lane) $least_lane
  set wanted(lane$lane) [expr { ([dict get $region_area lane$lane] / $region_density \
    + $lane_macro_area) / $middle_height }]
}
set least_total 0.0
set wanted_total 0.0
foreach column $columns {
  set wanted($column) [expr { max($wanted($column), $least($column)) }]
  set least_total [expr { $least_total + $least($column) }]
  set wanted_total [expr { $wanted_total + $wanted($column) }]
}
if { $least_total > $core_width } {
  error "floorplan: the macros and channels need $least_total um of the $core_width um core width"
}
foreach column $columns {
  if { $wanted_total <= $core_width } {
    set width [expr { $wanted($column) * $core_width / $wanted_total }]
  } else {
    set width [expr { $least($column) + ($wanted($column) - $least($column)) \
      * ($core_width - $least_total) / ($wanted_total - $least_total) }]
  }
  set column_width($column) [expr { floor($width / $site_width) * $site_width }]
}

# Region boxes, west to east
set boxes {}
set middle_y0 [expr { $core_y0 + $strip_height(south) }]
set middle_y1 [expr { $core_y1 - $strip_height(north) }]
dict set boxes south [list $core_x0 $core_y0 $core_x1 $middle_y0]
dict set boxes north [list $core_x0 $middle_y1 $core_x1 $core_y1]
dict set boxes west [list $core_x0 $middle_y0 [expr { $core_x0 + $column_width(west) }] $middle_y1]
set x [expr { $core_x0 + $column_width(west) }]
set west_lanes [expr { ($lane_count + 1) / 2 }]
set index 0
foreach lane $lane_numbers {
  if { $index == $west_lanes } {
    dict set boxes spine [list $x $middle_y0 [expr { $x + $column_width(spine) }] $middle_y1]
    set x [expr { $x + $column_width(spine) }]
  }
  dict set boxes lane$lane [list $x $middle_y0 [expr { $x + $column_width(lane$lane) }] $middle_y1]
  set x [expr { $x + $column_width(lane$lane) }]
  incr index
}
dict set boxes east [list $x $middle_y0 $core_x1 $middle_y1]

# place_macro moves a macro by at most a track so that its pins lie on the
# M4 tracks. In x, a pin centred on an M5 track, or a few nanometres off
# one, draws a via from M5 straight onto the pin, whose M4 then comes too
# near the macro's own supply rail and the next pins: such edges kept
# hundreds of spacing faults. Pins halfway between two M5 tracks are reached
# on M4 from outside, and those edges routed clean (run r08).
#
# The router also ends an M4 wire on the pin at an M3 track, and of the
# three places halfway between M5 tracks within one M5 track of the first,
# the M3 tracks fall differently on the 24 nm pin. Where the nearest M3
# track inside the macro lies just past the pin, the router may end the
# wire there, on the macro's own supply rail 24 nm behind the pin: every
# regfile edge placed so kept one to six such shorts, and no other edge
# had one (run r30). Each macro therefore takes the place whose pins hold
# an M3 track and leave the most room before the next one inward.
proc place_fixed { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin - step
  lassign [[$block findTrackGrid [$tech findLayer M3]] getGridPatternX 0] m3_origin - m3_step
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin [$iterm getBBox]
      break
    }
  }
  set box [$inst getBBox]
  set inward [expr { [$pin xMin] + [$pin xMax] < [$box xMin] + [$box xMax] ? 1 : -1 }]
  set offset [expr { (([$pin xMin] + [$pin xMax]) / 2 - $origin + $step / 2) % $step }]
  set halfway [expr { $offset <= $step / 2 ? -$offset : $step - $offset }]

  set best ""
  foreach shift [list $halfway [expr { $halfway - $step }] [expr { $halfway + $step }]] {
    set pin_x0 [expr { [$pin xMin] + $shift }]
    set pin_x1 [expr { [$pin xMax] + $shift }]
    set first [expr { $m3_origin + int(ceil(($pin_x0 - $m3_origin) / double($m3_step))) * $m3_step }]
    if { $first > $pin_x1 } {
      continue
    }
    if { $inward > 0 } {
      set next [expr { $m3_origin + (($pin_x1 - $m3_origin) / $m3_step + 1) * $m3_step }]
      set room [expr { $next - $pin_x1 }]
    } else {
      set next [expr { $m3_origin + int(ceil(($pin_x0 - $m3_origin) / double($m3_step)) - 1) * $m3_step }]
      set room [expr { $pin_x0 - $next }]
    }
    if { $best eq "" || $room > [lindex $best 1] } {
      set best [list $shift $room]
    }
  }
  if { $best eq "" } {
    error "floorplan: no place for [$inst getName] with an M3 track on its pins"
  }

  lassign [$inst getLocation] inst_x inst_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $inst_x + [lindex $best 0] }] $inst_y
  $inst setPlacementStatus FIRM
}

# Back-to-back stacks, and the last stack of a lane beside the next lane's
# first, keep a small gap. Macros that almost touch break the corner spacing
# of their obstructions once place_macro has put their pins on tracks.
set stack_gap 0.54

# Lane columns. MY stacks have their pins on the right, facing the R0 stack
# across the channel. The middle two stacks hold three regfiles each, the
# first and the last two, and the tag RAM takes the bottom of the last,
# facing the third stack's lowest regfile across what is left of the
# channel. The last stack stands on the tag RAM, a stack gap above it.
#
# Every wire between neighbouring lanes crosses two stacks back to back,
# where M6 is the only horizontal layer, or goes round above them. With the
# short stacks at the lane boundaries, 30 um of the column above them is
# free for those wires on every layer, against 19 um beside a full stack,
# whose first regfile's pins the crossing wires had crowded at detailed
# routing (runs r23 and r31). A pocket between the tag RAM and a stack
# level with the third was closed on the east by the next lane's first
# stack, and placement filled that dead end with cells of both lanes (run
# r30).
set stack_y0 [snap $middle_y0 $core_y0 $row_height]
set tag_height [expr { [$tag_master getHeight] / double($dbu) }]
set tag_top [snap [expr { $stack_y0 + $tag_height + $stack_gap }] $core_y0 $row_height]
foreach lane $lane_numbers {
  lassign [dict get $boxes lane$lane] column_x0 - column_x1
  set channel [expr { floor(($column_x1 - $column_x0 - 4 * $regfile_width - 2 * $stack_gap) / 2.0 \
    / $site_width) * $site_width }]
  set regfiles [dict get $lane_regfiles $lane]
  set stack_x [list $column_x0 \
    [expr { $column_x0 + $regfile_width + $channel }] \
    [expr { $column_x0 + 2 * $regfile_width + $channel + $stack_gap }] \
    [expr { $column_x0 + 3 * $regfile_width + 2 * $channel + $stack_gap }]]
  set slots {}
  foreach stack {0 1 2} depth [list [expr { $stack_depth - 1 }] $stack_depth $stack_depth] {
    for { set level 0 } { $level < $depth } { incr level } {
      lappend slots [list [lindex $stack_x $stack] [expr { $stack_y0 + $level * $regfile_height }] \
        [lindex {MY R0 MY} $stack]]
    }
  }
  for { set level 0 } { $level < $stack_depth - 1 } { incr level } {
    lappend slots [list [lindex $stack_x 3] [expr { $tag_top + $level * $regfile_height }] R0]
  }
  foreach inst $regfiles slot $slots {
    lassign $slot x y orient
    place_fixed $inst [snap $x $core_x0 $site_width] $y $orient
  }
  set tag [lindex [dict get $lane_tags $lane] 0]
  set tag_x [expr { [lindex $stack_x 3] + $regfile_width - [$tag_master getWidth] / double($dbu) }]
  place_fixed $tag [snap $tag_x $core_x0 $site_width] $stack_y0 R0
}

# Descriptor RAM in the south part of the spine, pins facing west
lassign [dict get $boxes spine] spine_x0 - spine_x1
set queue_x [expr { floor(($spine_x1 - $stack_gap - $queue_width - $core_x0) / $site_width) * $site_width \
  + $core_x0 }]
place_fixed [lindex $queue_ram 0] $queue_x $stack_y0 R0

# The regions are written without members, since they are no placement
# fences (run r04). The clock trunk and the floorplan check read their boxes.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts [format "%-8s %8s %8s %8s %8s %10s %10s %8s" region x0 y0 x1 y1 cells_um2 free_um2 density]
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set free [expr { ($x1 - $x0) * ($y1 - $y0) }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set bbox [$inst getBBox]
      set overlap_x [expr { min($x1, [$bbox xMax] / double($dbu)) - max($x0, [$bbox xMin] / double($dbu)) }]
      set overlap_y [expr { min($y1, [$bbox yMax] / double($dbu)) - max($y0, [$bbox yMin] / double($dbu)) }]
      if { $overlap_x > 0 && $overlap_y > 0 } {
        set free [expr { $free - $overlap_x * $overlap_y }]
      }
    }
  }
  set cells [dict get $region_area $name]
  puts [format "%-8s %8.2f %8.2f %8.2f %8.2f %10.1f %10.1f %8.3f" $name $x0 $y0 $x1 $y1 \
    $cells $free [expr { $cells / $free }]]
}

puts [format "floorplan: regfile channels %.2f um" $channel]

# Floorplan variant. By default the regions have no members. Every other
# variant fences each lane's own cells in its column for global placement:
# the whole column with lane_columns and lane_trunk, and with lane_sized and
# lane_sized_trunk only as much of its middle as those cells fill at the
# planned density. The _trunk variants change the clock trunk and its
# routing, not the floorplan.
set variant [expr { [info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "" }]
if { $variant ni {"" lane_columns lane_sized lane_trunk lane_sized_trunk} } {
  error "floorplan: unknown FLOORPLAN $variant"
}
if { $variant ne "" } {
  source [file join [file dirname [info script]] lane_columns.tcl]
}
