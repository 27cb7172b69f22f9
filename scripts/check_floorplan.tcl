# Floorplan and scan targets, held against a placed design and the flow settings

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Each rule prints PASS, FAIL or SKIP with its figures, and the last line is
# CHECK PASS or CHECK FAIL. A rule that cannot be judged fails.
proc report { status rule text } {
  upvar #0 failures failures
  puts [format "%-4s %-12s %s" $status $rule $text]
  if { $status eq "FAIL" } {
    incr failures
  }
}

proc examples { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  return "([join [lrange $items 0 2] {, }])"
}

proc microns { value } {
  upvar #0 dbu dbu
  return [expr { $value / double($dbu) }]
}

# Flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {OUTLINE_UTILIZATION OUTLINE_ASPECT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    report FAIL settings "$name is not set in $::env(CHECK_CONFIG)"
    dict set settings $name 0
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr { $core_width * $core_height }]

# Outline: the die twice as wide as high
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr { $die_width / $die_height }]
set status [expr { abs($aspect - [dict get $settings OUTLINE_ASPECT]) <= 0.005 ? "PASS" : "FAIL" }]
report $status outline [format "die %.3f x %.3f um, %.1f um2, width/height %.4f, target %s; core %.3f x %.3f um, %.1f um2" \
  $die_width $die_height [expr { $die_width * $die_height }] $aspect [dict get $settings OUTLINE_ASPECT] \
  $core_width $core_height $core_area]

# Utilization: the synthesized cells and the macros over the core
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { ![info exists ::env(CHECK_NETLIST)] || ![file readable $::env(CHECK_NETLIST)] } {
  report FAIL utilization "no synthesized netlist to size the outline from"
} else {
  set netlist [open $::env(CHECK_NETLIST)]
  set synth_area 0.0
  set unknown {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $line -> master_name]
      || [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s+\(} $line -> master_name] } {
      if { $master_name in {module input output inout wire assign} } {
        continue
      }
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        dict set unknown $master_name 1
        continue
      }
      set synth_area [expr { $synth_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  close $netlist
  set utilization [expr { 100.0 * $synth_area / $core_area }]
  set target [dict get $settings OUTLINE_UTILIZATION]
  if { [dict size $unknown] > 0 } {
    report FAIL utilization "netlist cells without a LEF [examples [dict keys $unknown]]"
  } else {
    set status [expr { abs($utilization - $target) <= 1.0 ? "PASS" : "FAIL" }]
    report $status utilization [format "synthesized cells and macros %.1f um2, %.2f%% of the core at the start, target %s%%" \
      $synth_area $utilization $target]
  }
}
report INFO placed [format "cells %.0f um2, macros %.0f um2, %.2f%% of the core" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Macros: R0 or MY, fixed, inside the core, no overlap, halo free of cells,
# and a channel of at least least_channel in front of the pin edge
set least_channel 10.0
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set bad_orient {}
set not_fixed {}
set outside {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 MY} } {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend not_fixed [$inst getName]
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside [$inst getName]
  }
}
report [expr { [llength $macros] > 0 && [llength $bad_orient] == 0 ? "PASS" : "FAIL" }] orientation \
  "[llength $macros] macros, [llength $bad_orient] not R0 or MY [examples $bad_orient]"
report [expr { [llength $not_fixed] + [llength $outside] == 0 ? "PASS" : "FAIL" }] macro_place \
  "[llength $not_fixed] not fixed, [llength $outside] outside the core [examples [concat $not_fixed $outside]]"

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set overlapping 0
foreach first $macro_boxes {
  foreach second $macro_boxes {
    if { [lindex $first 0] < [lindex $second 0] && [overlaps [lindex $first 1] [lindex $second 1]] } {
      incr overlapping
    }
  }
}

# Cells in a halo, by a grid of buckets so that the search stays short
set bucket [expr { 10 * $dbu }]
set halo_dx [expr { round($halo_x * $dbu) }]
set halo_dy [expr { round($halo_y * $dbu) }]
set halo_buckets {}
foreach entry $macro_boxes {
  lassign [lindex $entry 1] x0 y0 x1 y1
  set halo [list [expr { $x0 - $halo_dx }] [expr { $y0 - $halo_dy }] [expr { $x1 + $halo_dx }] [expr { $y1 + $halo_dy }]]
  for { set i [expr { [lindex $halo 0] / $bucket }] } { $i <= [lindex $halo 2] / $bucket } { incr i } {
    for { set j [expr { [lindex $halo 1] / $bucket }] } { $j <= [lindex $halo 3] / $bucket } { incr j } {
      dict lappend halo_buckets "$i,$j" [list [lindex $entry 0] $halo]
    }
  }
}
set in_halo {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set buckets {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    dict set buckets "[expr { $x / $bucket }],[expr { $y / $bucket }]" 1
  }
  set hit ""
  foreach key [dict keys $buckets] {
    if { [dict exists $halo_buckets $key] } {
      foreach entry [dict get $halo_buckets $key] {
        if { [overlaps $cell [lindex $entry 1]] } {
          set hit "[$inst getName] in [lindex $entry 0]"
        }
      }
    }
  }
  if { $hit ne "" } {
    lappend in_halo $hit
  }
}
report [expr { $overlapping == 0 && [llength $in_halo] == 0 ? "PASS" : "FAIL" }] keepout \
  "$overlapping macro overlaps, [llength $in_halo] cells in a halo of $halo_x x $halo_y um [examples $in_halo]"

# Pin edge of each macro from its signal pins, and the channel in front of it
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr pins
  }
  if { $pins == 0 } {
    continue
  }
  set pin_x [expr { $pin_x / $pins }]
  set reach [expr { round($least_channel * $dbu) - 1 }]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set front [list [expr { [$box xMin] - $reach }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]]
  }
  foreach entry $macro_boxes {
    if { [lindex $entry 0] ne [$inst getName] && [overlaps $front [lindex $entry 1]] } {
      lappend blocked "[$inst getName] faces [lindex $entry 0]"
      break
    }
  }
}
report [expr { [llength $blocked] == 0 ? "PASS" : "FAIL" }] channels \
  "[llength $blocked] macros with less than $least_channel um before their pins [examples $blocked]"

# Pins on their edges
set sides {
  north {host_wr_* desc_* clk_core}
  west {src_*}
  east {dst_*}
  south {apb_* cpl_* pclk presetn rst_core_n scan_*}
}
set wrong {}
set edge_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set side none
  if { [$box yMax] >= [$die yMax] } {
    set side north
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  }
  if { $expected eq "" || $side ne $expected } {
    lappend wrong "$name on $side"
  } else {
    dict lappend edge_pins $side [expr { $side in {north south} ? ([$box xMin] + [$box xMax]) / 2.0
      : ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [$pin_box getTechLayer]
      if { [$layer getRoutingLevel] > [[[$db getTech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel] } {
        lappend wrong "$name on [$layer getName]"
      }
    }
  }
}
report [expr { [llength $wrong] == 0 ? "PASS" : "FAIL" }] pin_sides \
  "[llength [$block getBTerms]] ports, [llength $wrong] off their edge or layer [examples $wrong]"

# Each edge's pins grouped about its middle, and clk_core at the north centre
set off_centre {}
dict for {side positions} $edge_pins {
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  if { $side in {north south} } {
    set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
    set length [$die dx]
  } else {
    set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
    set length [$die dy]
  }
  if { $low > $middle || $high < $middle || ($high - $low) > 0.8 * $length } {
    lappend off_centre [format "%s %.1f to %.1f um" $side [microns $low] [microns $high]]
  }
}
set clock [$block findBTerm clk_core]
if { $clock == "NULL" } {
  lappend off_centre "no clk_core"
} else {
  set box [$clock getBBox]
  set clock_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  if { abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) > 2.0 * $dbu } {
    lappend off_centre [format "clk_core at %.1f um" [microns $clock_x]]
  }
}
report [expr { [llength $off_centre] == 0 ? "PASS" : "FAIL" }] pin_groups \
  "[llength $off_centre] edges or clocks off the middle [examples $off_centre]"

# Routing layers: the settings, and no signal wire above them
set top_signal [dict get $settings MAX_ROUTING_LAYER]
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    incr wired
  }
}
if { $top_signal ne "M7" } {
  report FAIL layers "signals may route up to $top_signal, the limit is M7"
} elseif { $wired > 0 } {
  report FAIL layers "$wired nets are routed, and this check reads no signal wires"
} else {
  report PASS layers "signals on [dict get $settings MIN_ROUTING_LAYER] to $top_signal, no signal wires yet"
}

# Scan: every flop but the synchronizers' is a scan flop on scan_en
set plain {}
set scan_flops 0
set off_enable {}
set open_inputs 0
set scan_en [$block findBTerm scan_en]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|ASYNC_DFF)} $master_name] } {
    if { ![string match -nocase "*sync*" [$inst getName]] } {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  if { ![regexp {^SDF} $master_name] } {
    continue
  }
  incr scan_flops

  # Follow SE back through buffers and inverter pairs to the port
  set net [[$inst findITerm SE] getNet]
  set reached 0
  set inverted 0
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { $scan_en != "NULL" && [$scan_en getNet] eq $net } {
      set reached [expr { !$inverted }]
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if { [string match INV* $driver_master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match BUF* $driver_master] && ![string match HB* $driver_master] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { !$reached } {
    lappend off_enable [$inst getName]
  }
  if { [[$inst findITerm SI] getNet] == "NULL" } {
    incr open_inputs
  }
}
report [expr { $scan_flops > 0 && [llength $plain] == 0 ? "PASS" : "FAIL" }] scan_swap \
  "$scan_flops scan flops, [llength $plain] plain flops outside synchronizers [examples $plain]"
report [expr { $scan_flops > 0 && [llength $off_enable] == 0 ? "PASS" : "FAIL" }] scan_enable \
  "[llength $off_enable] scan flops whose SE does not come from scan_en [examples $off_enable]"
# Chains: 16 on clk_core and one on pclk, each from scan_in to scan_out of the
# same index, of near-equal length on clk_core, and with no synchronizer flop
# in or at the end of a chain. Buffers and inverters on the way are passed.
set core_chains 16
set length_spread 0.02

proc trace_driver { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open ""]
}

proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  set gate ungated
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [[lindex $bterms 0] getName] $gate]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if { [string match ICG* $master_name] } {
      if { $gate eq "ungated" } {
        set gate [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none $gate]
}

set chain_faults {}
set on_chain {}
set core_lengths {}
set apb_length 0
set crossing_regions 0
set chain_wire 0.0
for { set chain 0 } { $chain <= $core_chains } { incr chain } {
  set expected_clock [expr { $chain < $core_chains ? "clk_core" : "pclk" }]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $out_port == "NULL" } {
    lappend chain_faults "no scan_out\[$chain\]"
    continue
  }
  lassign [trace_driver [$out_port getNet]] kind item
  set length 0
  set clocks {}
  set gates {}
  set previous_box ""
  while { $kind eq "inst" } {
    set name [$item getName]
    set master_name [[$item getMaster] getName]
    if { [string match -nocase "*sync*" $name] } {
      lappend chain_faults "chain $chain [expr { $length == 0 ? "ends on" : "passes" }] synchronizer flop $name"
      break
    }
    if { ![string match SDF* $master_name] } {
      lappend chain_faults "chain $chain reaches $name ($master_name)"
      break
    }
    if { [dict exists $on_chain $name] } {
      lappend chain_faults "chain $chain meets $name of chain [dict get $on_chain $name] again"
      break
    }
    dict set on_chain $name $chain
    incr length
    lassign [clock_root $item] clock gate
    if { $clock ni $clocks } {
      lappend clocks $clock
    }
    if { $gate ni $gates } {
      lappend gates $gate
    }
    set box [$item getBBox]
    if { $previous_box ne "" } {
      set chain_wire [expr { $chain_wire + abs([$box xMin] - [lindex $previous_box 0]) \
        + abs([$box yMin] - [lindex $previous_box 1]) }]
    }
    set previous_box [list [$box xMin] [$box yMin]]
    lassign [trace_driver [[$item findITerm SI] getNet]] kind item
  }
  if { $kind eq "open" } {
    lappend chain_faults "chain $chain is open after $length flops"
  } elseif { $kind eq "port" && $item ne "scan_in\[$chain\]" } {
    lappend chain_faults "chain $chain starts at $item"
  } elseif { $kind eq "port" && $length == 0 } {
    lappend chain_faults "chain $chain holds no flop"
  }
  if { [llength $clocks] > 1 } {
    lappend chain_faults "chain $chain crosses clocks [join $clocks /]"
  } elseif { [llength $clocks] == 1 && $clocks ne $expected_clock } {
    lappend chain_faults "chain $chain is on $clocks, expected $expected_clock"
  }
  if { [llength $gates] > 1 } {
    incr crossing_regions
  }
  if { $chain < $core_chains } {
    lappend core_lengths $length
  } else {
    set apb_length $length
  }
}

# scan_in ports feed only chains
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match -nocase "*sync*" [$inst getName]] } {
      lappend chain_faults "[$bterm getName] drives synchronizer flop [$inst getName]"
    }
  }
}

set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*\]}]]
if { $scan_ports != $core_chains + 1 } {
  lappend chain_faults "$scan_ports scan_out ports, expected [expr { $core_chains + 1 }]"
}
if { $open_inputs > 0 } {
  lappend chain_faults "$open_inputs scan inputs open"
}
set missed [expr { $scan_flops - [dict size $on_chain] }]
if { $missed > 0 } {
  lappend chain_faults "$missed scan flops on no chain"
}
set shortest 0
set longest 0
if { [llength $core_lengths] > 0 } {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if { $shortest == 0 || $longest > (1.0 + $length_spread) * $shortest } {
    lappend chain_faults "clk_core chains of $shortest to $longest flops, more than [expr { round($length_spread * 100) }]% apart"
  }
}
set chain_text [format "clk_core chains of %d to %d flops, %d across regional gates, pclk chain %d, %.0f um between flops" \
  $shortest $longest $crossing_regions $apb_length [microns $chain_wire]]
if { [llength $chain_faults] > 0 } {
  report FAIL chains "[llength $chain_faults] faults [examples $chain_faults], $chain_text"
  foreach fault [lrange $chain_faults 0 19] {
    puts "     $fault"
  }
} else {
  report PASS chains $chain_text
}

# Placed density of each region
set limit_density 0.75
set dense {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set region_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lassign $region_box x0 y0 x1 y1
    set free [expr { ($x1 - $x0) * ($y1 - $y0) }]
    foreach entry $macro_boxes {
      lassign [lmap value [lindex $entry 1] { microns $value }] mx0 my0 mx1 my1
      set dx [expr { min($x1, $mx1) - max($x0, $mx0) }]
      set dy [expr { min($y1, $my1) - max($y0, $my0) }]
      if { $dx > 0 && $dy > 0 } {
        set free [expr { $free - $dx * $dy }]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] || ![$inst isPlaced] } {
        continue
      }
      set cell [$inst getBBox]
      set cx [microns [expr { ([$cell xMin] + [$cell xMax]) / 2.0 }]]
      set cy [microns [expr { ([$cell yMin] + [$cell yMax]) / 2.0 }]]
      if { $cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 } {
        set used [expr { $used + [microns [$master getWidth]] * [microns [$master getHeight]] }]
      }
    }
    set density [expr { $free > 0 ? $used / $free : 1.0 }]
    puts [format "     region %-8s cells %8.1f um2 of %8.1f um2 free, density %.3f" \
      [$region getName] $used $free $density]
    if { $density > $limit_density } {
      lappend dense [format "%s %.3f" [$region getName] $density]
    }
  }
}
if { [llength [$block getRegions]] == 0 } {
  report FAIL regions "the design has no floorplan regions"
} else {
  report [expr { [llength $dense] == 0 ? "PASS" : "FAIL" }] regions \
    "[llength $dense] regions above a placed density of $limit_density [examples $dense]"
}

if { $failures > 0 } {
  puts "CHECK FAIL ($failures rules)"
  exit 1
}
puts "CHECK PASS"
