# Pin placement by interface and edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

# Two tracks of M4 or M5 per pin, and a gap of 1 um between groups
set pin_pitch 0.096
set group_gap 1.0

# Ports matching a pattern, bus bits in index order
proc ports_of { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits { a b } {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  if { $index_a eq "" || $index_b eq "" } {
    return [string compare $index_a $index_b]
  }
  return [expr { $index_a - $index_b }]
}

# Edges: each is a list of groups, and each group a list of port patterns
set host_group {host_wr_valid host_wr_ready host_wr_addr* host_wr_be* host_wr_data*}
set desc_group {desc_valid desc_ready desc_data*}
set src_group {src_ar* src_r*}
set dst_group {dst_aw* dst_w* dst_b*}
set cpl_group {cpl_valid cpl_ready cpl_data*}
set apb_group {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
set control_group {pclk presetn rst_core_n scan_en scan_in* scan_out*}

# Expand the groups and make sure that every port is placed exactly once
set placed_ports {}
foreach group_name {host_group desc_group src_group dst_group cpl_group apb_group control_group} {
  set ports {}
  foreach pattern [set $group_name] {
    foreach port [ports_of $pattern] {
      if { [dict exists $placed_ports $port] } {
        error "pins: $port matches two groups"
      }
      dict set placed_ports $port $group_name
      lappend ports $port
    }
  }
  if { [llength $ports] == 0 } {
    error "pins: no port for $group_name"
  }
  set group_ports($group_name) $ports
}
dict set placed_ports clk_core clock
foreach bterm [$block getBTerms] {
  if { ![dict exists $placed_ports [$bterm getName]] } {
    error "pins: [$bterm getName] belongs to no group"
  }
}

proc place_row { ports layer edge start pitch } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set position $start
  foreach port $ports {
    switch $edge {
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
      south { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      west { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  return $position
}

# North: host tap to the left of clk_core, descriptors to the right
set centre_x [expr { ($die_x0 + $die_x1) / 2.0 }]
set host_span [expr { [llength $group_ports(host_group)] * $pin_pitch }]
place_row $group_ports(host_group) M5 north [expr { $centre_x - $group_gap - $host_span }] $pin_pitch
place_pin -pin_name clk_core -layer M5 -location [list $centre_x $die_y1] -force_to_die_boundary
place_row $group_ports(desc_group) M5 north [expr { $centre_x + $group_gap }] $pin_pitch

# West and east: the AXI ports, centred on their edges
set centre_y [expr { ($die_y0 + $die_y1) / 2.0 }]
set src_span [expr { [llength $group_ports(src_group)] * $pin_pitch }]
place_row $group_ports(src_group) M4 west [expr { $centre_y - $src_span / 2.0 }] $pin_pitch
set dst_span [expr { [llength $group_ports(dst_group)] * $pin_pitch }]
place_row $group_ports(dst_group) M4 east [expr { $centre_y - $dst_span / 2.0 }] $pin_pitch

# South: completions, APB, then clocks, resets and scan, centred as one row
set south_ports [concat $group_ports(cpl_group) $group_ports(apb_group)]
set south_span [expr { ([llength $south_ports] + [llength $group_ports(control_group)]) * $pin_pitch \
  + 2 * $group_gap }]
set position [expr { $centre_x - $south_span / 2.0 }]
set position [place_row $group_ports(cpl_group) M5 south $position $pin_pitch]
set position [place_row $group_ports(apb_group) M5 south [expr { $position + $group_gap }] $pin_pitch]
place_row $group_ports(control_group) M5 south [expr { $position + $group_gap }] $pin_pitch

puts "pins: [dict size $placed_ports] ports placed"
