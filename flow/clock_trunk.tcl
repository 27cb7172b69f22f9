# clk_core trunk from the pin to the regional gates, before the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated as M5, where the trunk runs, rather than at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Clock layers for the _trunk variants. With the taps at the column centres
# the lane arms run about 94 um, and the global router put them on M4 and M5,
# lane 1's on M2 and M3, where the global-route estimate reached lane 0's
# gate at 139 ps against 78 ps for the shared one (run r50). Clock nets that
# reach no register or macro clock pin are kept to M6 and M7, here as well
# as in global routing, because the trunk is priced by the layers that it
# will be routed on.
set variant [expr { [info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "" }]
set trunk_variant [string match *_trunk $variant]
set spine_every_gate [expr { [info exists ::env(CLOCK_SPINES)] && $::env(CLOCK_SPINES) ne "" }]
if { $trunk_variant || $spine_every_gate } {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc to_um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc region_box { name } {
  set region [[ord::get_db_block] findRegion $name]
  if { $region == "NULL" } {
    error "clock_trunk: the floorplan has no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc iterm_location { iterm } {
  set box [[$iterm getInst] getBBox]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
  }
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc new_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer takes its name with a suffix, since a Verilog reader refuses an
# instance named like a net.
proc add_buffer { name master x y input output } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nearest x to the given one where a buffer stands clear of every macro
proc free_x { x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  for { set step 0 } { $step < 120 } { incr step } {
    foreach sign {1 -1} {
      set candidate [expr { $x + $sign * $step * 0.5 }]
      set x0 [expr { round(($candidate - 3.0) * $dbu) }]
      set x1 [expr { round(($candidate + 4.0) * $dbu) }]
      set y0 [expr { round(($y - 1.0) * $dbu) }]
      set y1 [expr { round(($y + 1.0) * $dbu) }]
      set clear 1
      foreach box $boxes {
        if { $x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        return $candidate
      }
    }
  }
  error "clock_trunk: no room for a trunk buffer near x $x um"
}

proc late_arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# Arrival at a gate's input plus the lead that the gate is meant to have
proc gate_aim { gates region } {
  return [expr { [late_arrival [[dict get $gates $region] findITerm CLK]] + [dict get $::gate_lead $region] }]
}

proc gate_spread { gates regions } {
  set arrivals [lmap region $regions { gate_aim $gates $region }]
  return [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
}

# Clock port and its pin on the north edge
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [to_um [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]

# Regional gates on clk_core: one per lane and the shared one
set gates {}
set always_on_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if { $cell eq "" || ![get_property [lindex $cell 0] is_clock_gate] } {
    lappend always_on_sinks $iterm
    continue
  }
  if { [regexp {lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
    dict set gates lane$lane $inst
  } elseif { [string match *shared* [$inst getName]] } {
    dict set gates shared $inst
  } else {
    error "clock_trunk: clock gate [$inst getName] belongs to no region"
  }
}
set lanes [lsort [lsearch -all -inline [dict keys $gates] lane*]]
if { ![dict exists $gates shared] || [llength $lanes] == 0 } {
  error "clock_trunk: expected a shared gate and lane gates on clk_core, found [dict keys $gates]"
}

# Sink centres of each gate, and its macro clock pins, which are taken off
# the net so that the tree builder balances the registers alone. The
# post-tree step hangs them back on the tree.
set ::clock_macro_pins {}
dict for {region gate} $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set register_x 0.0
  set register_y 0.0
  set registers 0
  set west inf
  set east -inf
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [iterm_location $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
    if { [[[$iterm getInst] getMaster] isBlock] } {
      lappend ::clock_macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$gated_net getName]]
      $iterm disconnect
    } else {
      set west [expr { min($west, $x) }]
      set east [expr { max($east, $x) }]
      set register_x [expr { $register_x + $x }]
      set register_y [expr { $register_y + $y }]
      incr registers
    }
  }
  if { $count == 0 } {
    error "clock_trunk: gate [$gate getName] drives nothing"
  }
  set sink_centre($region) [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  set register_middle($region) [expr { ($west + $east) / 2.0 }]
  set register_centre($region) [list [expr { $register_x / max($registers, 1) }] \
    [expr { $register_y / max($registers, 1) }]]
  puts [format "clock_trunk: %-7s %6d sinks, centre %6.1f %6.1f, registers from x %6.1f to %6.1f" \
    $region $count {*}$sink_centre($region) $west $east]
}

# Branch height: the shared sinks' centre, above the descriptor RAM in the
# spine and below the north strip
lassign [region_box spine] spine_x0 spine_y0 spine_x1 spine_y1
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set ram_top $spine_y0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set bbox [$inst getBBox]
    if { [to_um [$bbox xMax]] > $spine_x0 && [to_um [$bbox xMin]] < $spine_x1 } {
      set ram_top [expr { max($ram_top, [to_um [$bbox yMax]]) }]
    }
  }
}
set branch_y [lindex $sink_centre(shared) 1]
set branch_y [expr { min(max($branch_y, $ram_top + 4 * $row_height), $spine_y1 - 2 * $row_height) }]

# With the _trunk variants the branch point stands halfway up the band
# between the regfile stacks and the north strip. From a branch beside the
# descriptor RAM the arms to lanes 0 and 1 ran west over lane 1's middle
# stacks, where M6 is the only horizontal layer and the most crowded, and
# the global router took them down to M2 and M3 round the stacks (run r54).
# From the band the horizontal legs have every layer, and the drops to the
# taps run upright in the channels.
set stack_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match g_lane* [$inst getName]] } {
    set stack_top [expr { max($stack_top, [to_um [[$inst getBBox] yMax]]) }]
  }
}
set core_bottom [to_um [[$block getCoreArea] yMin]]
set band_y [expr { $core_bottom + round((($stack_top + $spine_y1) / 2.0 - $core_bottom) / $row_height) * $row_height }]
if { $trunk_variant } {
  set branch_y $band_y
}

# Taps at the branch height, each lane's at the middle of its registers'
# span, where the tree builder roots the lane's tree. A lane's read buffer
# and write stage stand far from its column, so its registers span most of
# the die. A tap held inside lane 2's column stood 88 um of wire from the
# root of its tree, and that subtree came out 24 ps behind the others, which
# were all padded to it (run r25).
set core_x0 [to_um [[$block getCoreArea] xMin]]
set core_x1 [to_um [[$block getCoreArea] xMax]]
set core_y0 [to_um [[$block getCoreArea] yMin]]
foreach region $lanes {
  if { $variant ne "" } {
    continue
  }
  set x [expr { min(max($register_middle($region), $core_x0 + 2.0), $core_x1 - 4.0) }]
  set tap($region) [list [free_x $x $branch_y] $branch_y]
}

# With lane columns each lane's registers stand in its own column, and its
# tap and gate stand at their centre, clear of the macros.
foreach region $lanes {
  if { $variant eq "" } {
    continue
  }
  lassign [region_box $region] column_x0 column_y0 column_x1 column_y1
  lassign $register_centre($region) x y
  set x [expr { min(max($x, $column_x0 + 3.0), $column_x1 - 4.0) }]
  set y [expr { $core_y0 + round(($y - $core_y0) / $row_height) * $row_height }]
  set y [expr { min(max($y, $column_y0 + 2 * $row_height), $column_y1 - 2 * $row_height) }]
  set x [free_x $x $y]
  if { $x < $column_x0 || $x > $column_x1 - 4.0 } {
    error "clock_trunk: no room for the $region tap in its column near y $y um"
  }
  set tap($region) [list $x $y]
  puts [format "clock_trunk: %-7s tap at %6.1f %6.1f, registers' centre %6.1f %6.1f" $region $x $y \
    {*}$register_centre($region)]
}

# The branch point halves the span of the lane taps, so that the longest
# arms are as short as they can be and alike. With three lanes the spine is
# off centre, and an arm from there to lane 0 ran 104 um and reached its gate
# 27 ps after the others once routed (run r13).
set tap_xs [lmap region $lanes { lindex $tap($region) 0 }]
set branch_x [free_x [expr { ([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2.0 }] \
  $branch_y]
set tap(shared) [list [expr { $branch_x + 2.0 }] [expr { $branch_y - 2 * $row_height }]]
set tap(always_on) [list [expr { $branch_x - 2.0 }] [expr { $branch_y - 2 * $row_height }]]

# Trunk cells, all SLVT
set root_cell BUFx16f_ASAP7_75t_SL
set arm_cell BUFx12f_ASAP7_75t_SL
set pad_cell BUFx4f_ASAP7_75t_SL
set tap_cell BUFx6f_ASAP7_75t_SL
set gate_cell ICGx4_ASAP7_75t_SL

# The shared gate drives the first split of a tree that spans the die,
# 94 um of wire, and took 35 ps where the lane gates, which drive their
# pads, took 16 ps (run r50). With the _trunk variants it is the largest
# gate of the kit.
set shared_gate_cell [expr { $trunk_variant ? "ICGx8DC_ASAP7_75t_SL" : $gate_cell }]

# Root at the pin, driving the arms at the branch point
set core_top [to_um [[$block getCoreArea] yMax]]
set trunk_net [new_clock_net clk_core_trunk]
set trunk_cells [list [add_buffer clk_core_root $root_cell $pin_x [expr { $core_top - 2 * $row_height }] \
  $clock_net $trunk_net]]
set trunk_nets [list $trunk_net]

# One arm from the branch point to a buffer at each tap, which drives the
# gate beside it. The global router keeps a clock net within the clock
# layers only where it reaches no register's clock pin, and an arm that ended
# on the gate itself was given M2 and M3 and priced at 115 ps at the fast
# corner after global routing, against 49 ps once routed on M6 and M7. Hold
# repair then padded the scheduler's slot loads into lane 0 with 470 ps of
# buffers, and they missed setup (run r12).
foreach region [concat $lanes shared] {
  lassign $tap($region) tap_x tap_y
  set gate [dict get $gates $region]
  set net [new_clock_net clk_core_${region}_arm]
  lappend trunk_nets $net
  set last_stage($region) [add_buffer clk_core_${region}_arm $arm_cell $branch_x $branch_y $trunk_net $net]
  lappend trunk_cells $last_stage($region)

  set tap_net [new_clock_net clk_core_${region}_tap]
  lappend trunk_nets $tap_net
  lappend trunk_cells [add_buffer clk_core_${region}_tap $tap_cell $tap_x [expr { $tap_y + $row_height }] \
    $net $tap_net]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap_net
  $gate swapMaster [[ord::get_db] findMaster [expr { $region eq "shared" ? $shared_gate_cell : $gate_cell }]]
  $gate setLocation [expr { round($tap_x * $dbu) }] [expr { round($tap_y * $dbu) }]
  $gate setPlacementStatus PLACED
}

# Ungated registers hang on a leaf net of their own from the branch point.
# The post-tree step pads their subtree to the gated ones.
set always_on_net [new_clock_net clk_core_always_on]
lappend trunk_cells [add_buffer clk_core_always_on_arm $arm_cell {*}$tap(always_on) \
  $trunk_net $always_on_net]
foreach iterm $always_on_sinks {
  $iterm disconnect
  $iterm connect $always_on_net
}
if { [llength [$clock_net getITerms]] != 1 } {
  error "clock_trunk: clk_core still has loads besides the root buffer"
}

# Shared spine of the _trunk variants. The shared registers span the die,
# and below the shared gate the tree builder took eight levels and 230 ps to
# reach them, against four or five levels and 128 to 158 ps in each lane's
# column (run r63). The shared gate therefore drives arms of its own, on the
# clock layers as the trunk's do, each to a root buffer above the centre of
# one quarter of the shared registers taken from west to east, and the tree
# builder grows a tree below each root. The roots stand in the band above
# the stacks, level with the branch point, so that the arms run straight
# along it: with the roots among the stacks the arms took M6 over them, the
# only horizontal layer there, and the router's detours round it left 43
# pins over the slew limit where 4 had been (runs r63 and r66).
# CLOCK_SPINES gives every regional gate such a spine on release 1.0's
# floorplan, where each region's registers span the die. The quarter trees
# came out 30 ps shorter than a tree over the whole die (run r73), but the
# macro clocks, aimed on estimated wires, arrived up to 37 ps ahead of their
# quarters' registers once routed, so the repair stage pads them on the
# routed wires (run r85).
set spine_roots [dict create]
set spine_regions {}
if { $spine_every_gate } {
  set spine_regions [dict keys $gates]
} elseif { $trunk_variant } {
  set spine_regions shared
}
foreach region $spine_regions {
  set gated_net [[[dict get $gates $region] findITerm GCLK] getNet]
  set spine_sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend spine_sinks [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set spine_sinks [lsort -real -index 1 $spine_sinks]
  set quarters 4
  set sink_count [llength $spine_sinks]
  lassign $tap($region) gate_x gate_y

  # Spine buffers spread round their gate, each quarter's one M5 strap
  # pitch further toward its root and each region's a row higher. Stacked at
  # the gates, the sixteen buffers and the lane gates drew their current from
  # a few rail segments, and static IR at 1.15 GHz read 2.02% there against
  # under 1.3% in the rest of the spine (run r101).
  set spine_row [expr { $gate_y + (1 + [lsearch $spine_regions $region]) * $row_height }]
  for { set quarter 0 } { $quarter < $quarters } { incr quarter } {
    set part [lrange $spine_sinks [expr { $quarter * $sink_count / $quarters }] \
      [expr { ($quarter + 1) * $sink_count / $quarters - 1 }]]
    set sum_x 0.0
    foreach entry $part {
      set sum_x [expr { $sum_x + [lindex $entry 1] }]
    }
    set y $band_y
    set x [free_x [expr { $sum_x / [llength $part] }] $y]
    set spine_net [new_clock_net clk_core_${region}${quarter}_spine]
    lappend trunk_nets $spine_net
    set spine_x [free_x [expr { $gate_x + ($quarter - ($quarters - 1) / 2.0) * 5.4 }] $spine_row]
    lappend trunk_cells [add_buffer clk_core_${region}${quarter}_spine $arm_cell $spine_x $spine_row \
      $gated_net $spine_net]
    set root_net [new_clock_net clk_core_${region}${quarter}_root]
    lappend trunk_cells [add_buffer clk_core_${region}${quarter}_root $arm_cell $x $y $spine_net $root_net]
    foreach entry $part {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $root_net
    }
    dict lappend spine_roots $region $region$quarter $root_net
    puts [format "clock_trunk: %-8s root at %6.1f %6.1f, %d registers" $region$quarter $x $y [llength $part]]
  }
}

detailed_placement
estimate_parasitics -placement

# Gate inputs balanced by the size of each arm buffer. The arms share the
# trunk net, so each size is timed with the others in place, one arm at a
# time, until no change narrows the spread. A spread that no size closes
# gets one more buffer at the earliest gate's tap, up to three times.
set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set regions [concat $lanes shared]
set tolerance 3.0

# A weak arm buffer leaves its arm at the mercy of the route: lane 1's
# BUFx2 on 40 um reached its tap with 125 ps of slew once globally routed
# (run r54). With the _trunk variants the arms take strong buffers only, and
# the early gates are padded at their taps, on nets of a micron or two.
if { $trunk_variant } {
  set sizes {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}

# With lane columns the lane subtrees are far shorter than the shared one,
# which spans the die, so the shared gate is reached 15 ps before the lane
# gates. That leaves 10 ps of the 25 ps allowed between gate inputs for what
# routing changes, and a strap shift took lane 0's arm 31 ps behind the
# shared gate (run r62). With the shared spine of the _trunk variants the
# shared subtrees are about as short as the lanes', and every gate is aimed
# at the same time.
set ::gate_lead [dict create]
foreach region $regions {
  dict set ::gate_lead $region 0.0
}
if { $variant ne "" && !$trunk_variant } {
  dict set ::gate_lead shared 15.0
}
for { set round 0 } { $round < 4 } { incr round } {
  set spread [gate_spread $gates $regions]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set before $spread
    foreach region $regions {
      set best_size [[$last_stage($region) getMaster] getName]
      foreach size $sizes {
        $last_stage($region) swapMaster [[ord::get_db] findMaster $size]
        set trial [gate_spread $gates $regions]
        if { $trial < $spread } {
          set spread $trial
          set best_size $size
        }
      }
      $last_stage($region) swapMaster [[ord::get_db] findMaster $best_size]
    }
    if { $spread >= $before } {
      break
    }
  }
  puts [format "clock_trunk: round %d, gate inputs within %.1f ps" $round $spread]
  if { $spread <= $tolerance || $round == 3 } {
    break
  }
  set earliest [lindex [lsort -real -index 1 [lmap region $regions {
    list $region [gate_aim $gates $region] }]] 0 0]
  set gate_pin [[dict get $gates $earliest] findITerm CLK]
  set input [$gate_pin getNet]
  set net [new_clock_net clk_core_${earliest}_pad$round]
  lappend trunk_nets $net
  lappend trunk_cells [add_buffer clk_core_${earliest}_pad$round $pad_cell {*}$tap($earliest) $input $net]
  $gate_pin disconnect
  $gate_pin connect $net
  detailed_placement
  estimate_parasitics -placement
}

# A larger arm buffer can overlap another trunk cell at the branch point
# (BUFx16f beside the shared arm's BUFx4 on one grid's placement, run r21).
# Trunk cells are fixed below, so legalizing later cannot part them; such an
# overlap is legalized here. Any other overlap is left to the tree step's
# own legalizing: legalizing here anyway moved cells that the router then
# could not fit at the gap beside lane 0's tag RAM (run r23, 467 violations
# against none).
proc trunk_overlap { cells } {
  foreach first $cells {
    set a [$first getBBox]
    foreach second $cells {
      if { $first == $second } {
        continue
      }
      set b [$second getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        return "[$first getName] and [$second getName]"
      }
    }
  }
  return ""
}
set overlap [trunk_overlap [concat $trunk_cells [dict values $gates]]]
if { $overlap ne "" } {
  puts "clock_trunk: $overlap overlap, legalizing the sized trunk"
  detailed_placement
  estimate_parasitics -placement
}

foreach region $regions {
  puts [format "clock_trunk: %-7s gate input %.1f ps" $region \
    [late_arrival [[dict get $gates $region] findITerm CLK]]]
}

# Trunk cells and gates stay where they are, and repair leaves them alone.
# Double width and spacing keep the trunk's resistance and coupling down.
foreach inst [concat $trunk_cells [dict values $gates]] {
  $inst setPlacementStatus FIRM
  set_dont_touch [sta::db_to_sta_inst $inst]
}
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder grows a tree below each gate, below the ungated leaf net
# and from the pclk port, and leaves the trunk as it is.
set ::clock_tree_roots [dict create always_on [$always_on_net getName]]
dict for {region gate} $gates {
  if { [dict exists $spine_roots $region] } {
    foreach {quarter root_net} [dict get $spine_roots $region] {
      dict set ::clock_tree_roots $quarter [$root_net getName]
    }
    continue
  }
  dict set ::clock_tree_roots $region [[[$gate findITerm GCLK] getNet] getName]
}
set tree_nets [concat [dict values $::clock_tree_roots] [[[$block findBTerm pclk] getNet] getName]]
# Each tree is built as short as it can be, since the post-tree step pads
# the early ones itself. Leaf clusters stay within 20 um: a cluster of 28 um
# in the south strip was routed round the congestion there to 197 um of wire
# and reached 110 ps of slew at the typical corner (run r09), where sign-off
# allows 60 ps.
# The tree builder picks from every threshold voltage unless told, and left
# most leaf buffers in LVT and some in RVT under an SLVT trunk (run r25).
# It keeps to the trunk's family here, so that trunk and subtrees track
# across corners.
set tree_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# No subtree wire runs more than 60 um between two tree cells. Without a
# bound the tree builder left nets of 160 to 260 um between levels, whose
# routed delay depends on the layers and detours the router gives each:
# subtrees balanced within 9 ps on estimated wires came out 35 ps apart once
# routed, and clk_core's skew 91 ps at SS (run r26). On shorter wires a
# repeater costs more than it saves (run r16, on 58 um trunk arms).
set longest_tree_wire 60

# Subtree nets keep the default wire rule. The tree builder's own rule
# doubles the spacing of its upper levels, and with 50 such nets detailed
# routing left 78 violations in the macro channels, most of them M4 with
# more nets than tracks, against 60 without (runs r27 and r28). Nets of
# 60 um gain little from the wider spacing.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $tree_cells -max_skew 20 -no_tree_balance \
  -distance_between_buffers $longest_tree_wire -apply_ndr none -sink_clustering_enable \
  -sink_clustering_max_diameter 20 -repair_clock_nets]
puts "clock_trunk: trees on $tree_nets"
