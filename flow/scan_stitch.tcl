# Scan chains and the scan_en buffer tree, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]

if { ![info exists ::env(SCAN_CHAIN_LIST)] || $::env(SCAN_CHAIN_LIST) eq "" } {
  error "scan stitch: SCAN_CHAIN_LIST names no file for the chain list"
}
file delete -force $::env(SCAN_CHAIN_LIST)
set core_chains 16
set chain_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if { $chain_ports != $core_chains + 1 } {
  error "scan stitch: the design has $chain_ports scan_in ports, expected [expr { $core_chains + 1 }]"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock source of a clock pin: the port, and the regional gate on the way if
# there is one. Buffers and inverters are passed.
proc clock_source { iterm } {
  set net [$iterm getNet]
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
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      if { $gate eq "ungated" } {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none $gate]
}

# Position along a Hilbert curve of 2^order cells a side. The curve starts at
# the lower left and ends at the lower right corner of its square.
proc hilbert_index { order x y } {
  set index 0
  set last [expr { (1 << $order) - 1 }]
  for { set step [expr { 1 << ($order - 1) }] } { $step > 0 } { set step [expr { $step >> 1 }] } {
    set right [expr { ($x & $step) > 0 }]
    set up [expr { ($y & $step) > 0 }]
    set index [expr { $index + $step * $step * ((3 * $right) ^ $up) }]
    if { !$up } {
      if { $right } {
        set x [expr { $last - $x }]
        set y [expr { $last - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Flops of a group in the order of a Hilbert curve over their bounding square
proc hilbert_order { flops } {
  set order 10
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set side [expr { max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0) + 1 }]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set cell_x [expr { int(double($x - $x0) / $side * (1 << $order)) }]
    set cell_y [expr { int(double($y - $y0) / $side * (1 << $order)) }]
    lappend keyed [list [hilbert_index $order $cell_x $cell_y] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Scan flops by clock. Synchronizer flops are plain flops and never join a chain.
set groups {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port gate
  if { $port ni {clk_core pclk} } {
    error "scan stitch: [$inst getName] is clocked from $port"
  }
  dict lappend groups [list $port $gate] $inst
}

# The clk_core regions go west to east, each along its own curve, so that the
# end of one region lies near the start of the next. The sequence is then cut
# into chains whose lengths differ by one at most, and only a chain at a cut
# between regions holds flops of two regions.
set regions {}
set core_flops 0
dict for {key flops} $groups {
  lassign $key port gate
  if { $port ne "clk_core" } {
    continue
  }
  set x_sum 0.0
  foreach inst $flops {
    set x_sum [expr { $x_sum + [lindex [centre $inst] 0] }]
  }
  lappend regions [list [expr { $x_sum / [llength $flops] }] $gate]
  incr core_flops [llength $flops]
}
set sequence {}
foreach entry [lsort -real -index 0 $regions] {
  set gate [lindex $entry 1]
  foreach inst [hilbert_order [dict get $groups [list clk_core $gate]]] {
    lappend sequence [list $inst $gate]
  }
}
set chains {}
set start 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set length [expr { $core_flops / $core_chains + ($chain < $core_flops % $core_chains ? 1 : 0) }]
  dict set chains $chain clock clk_core
  dict set chains $chain members [lrange $sequence $start [expr { $start + $length - 1 }]]
  incr start $length
}
set apb_flops {}
dict for {key flops} $groups {
  if { [lindex $key 0] eq "pclk" } {
    set apb_flops [concat $apb_flops $flops]
  }
}
if { [llength $apb_flops] == 0 } {
  error "scan stitch: no pclk scan flops for chain $core_chains"
}
dict set chains $core_chains clock pclk
dict set chains $core_chains members [lmap inst [hilbert_order $apb_flops] { list $inst pclk }]

proc region_label { gate } {
  set plain [string map {\\ {}} $gate]
  if { [regexp {g_lane\[([0-9]+)\]} $plain -> lane] } {
    return lane$lane
  }
  if { [string match *shared* $plain] } {
    return shared
  }
  return $plain
}

# Scan ports. The RTL ties scan_out low: the tie and any buffer behind it are
# removed once nothing else reads them.
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_dead_drivers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|HB|TIE)} $master_name] } {
      return
    }
    set input_net "NULL"
    if { [$inst findITerm A] != "NULL" } {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Each scan port gets a buffer of its own beside it, since the flow's port
# buffering may already have run. Where it runs later, it replaces them.
proc port_buffer { block name input output } {
  set core [$block getCoreArea]
  set pin [[$block findBTerm $name] getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] {}} $name]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Stitching. Each SDFH has only QN, so every stage inverts, and SI takes the
# previous flop's QN net, which the functional loads already use.
set list_file [open $::env(SCAN_CHAIN_LIST) w]
puts $list_file "chain\tclock\tlength\tregions\tfirst\tlast"
dict for {chain entry} $chains {
  set members [dict get $entry members]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer $block "scan_in\[$chain\]" [port_net $block "scan_in\[$chain\]"] $previous
  set chain_regions {}
  foreach member $members {
    lassign $member inst gate
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    if { $gate ni $chain_regions } {
      lappend chain_regions $gate
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  if { $tied != "NULL" } {
    $out_port disconnect
    remove_dead_drivers $tied
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  }
  $out_port connect $out_net
  port_buffer $block "scan_out\[$chain\]" $previous $out_net
  set first [[lindex $members 0 0] getName]
  set last [[lindex $members end 0] getName]
  set region_names [join [lmap gate $chain_regions { region_label $gate }] ,]
  puts $list_file "$chain\t[dict get $entry clock]\t[llength $members]\t$region_names\t$first\t$last"
  puts [format "scan stitch: chain %2d %-8s %5d flops, regions %s" $chain [dict get $entry clock] \
    [llength $members] $region_names]
}
close $list_file

# scan_en tree. Both modes hold scan_en by case analysis, and repair leaves
# such a net alone, so every SE pin would stay on the port. We build the tree
# by location, with short nets near the root, and keep it from later repair
# and buffer removal.
set scan_en [port_net $block scan_en]

# Any buffering that repair has already put on scan_en is taken out first,
# so that every SE pin hangs on the port again.
set cone {}
set sinks {}
set frontier [list $scan_en 0]
while { [llength $frontier] > 0 } {
  set next {}
  foreach {net inverted} $frontier {
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
        lappend cone $inst
        lappend next [[$inst findITerm Y] getNet] [expr { $inverted ^ [regexp {INV} $master_name] }]
      } elseif { $inverted } {
        error "scan stitch: [$inst getName] sees scan_en inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  set frontier $next
}
foreach inst $cone {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  if { [$iterm getNet] != $scan_en } {
    $iterm disconnect
    $iterm connect $scan_en
  }
}
if { [llength $cone] > 0 } {
  puts "scan stitch: [llength $cone] buffers and inverters taken off scan_en"
}

set levels {
  {16 BUFx6f_ASAP7_75t_R}
  {8 BUFx8_ASAP7_75t_R}
  {4 BUFx12f_ASAP7_75t_R}
  {4 BUFx12f_ASAP7_75t_R}
  {3 BUFx16f_ASAP7_75t_R}
  {3 BUFx16f_ASAP7_75t_R}
}

# Splits items into the given number of groups of near-equal size, cutting
# across the longer side each time
proc split_groups { items count } {
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set left_count [expr { $count / 2 }]
  set cut [expr { [llength $items] * $left_count / $count }]
  return [concat [split_groups [lrange $sorted 0 [expr { $cut - 1 }]] $left_count] \
    [split_groups [lrange $sorted $cut end] [expr { $count - $left_count }]]]
}

proc tree_buffer { block master name net loads } {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm Y] connect $net
  set x 0
  set y 0
  foreach item $loads {
    lassign $item iterm item_x item_y
    incr x $item_x
    incr y $item_y
    $iterm disconnect
    $iterm connect $net
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] $x $y]
}

set items {}
foreach iterm [$scan_en getITerms] {
  lassign [centre [$iterm getInst]] x y
  lappend items [list $iterm $x $y]
}
set root_fanout 3
set level 0
foreach entry $levels {
  if { [llength $items] <= $root_fanout } {
    break
  }
  lassign $entry fanout master_name
  set master [$db findMaster $master_name]
  set count [expr { ([llength $items] + $fanout - 1) / $fanout }]
  set next {}
  set index 0
  foreach group [split_groups $items $count] {
    set net [odb::dbNet_create $block "scan_en_l${level}_$index"]
    lappend next [tree_buffer $block $master "scan_en_buffer_l${level}_$index" $net $group]
    incr index
  }
  puts "scan stitch: scan_en level $level, [llength $next] $master_name for [llength $items] loads"
  set items $next
  incr level
}
if { [llength $items] > $root_fanout } {
  error "scan stitch: the scan_en tree needs more levels for [llength $items] drivers"
}
set root_net [odb::dbNet_create $block scan_en_root]
lassign [tree_buffer $block [$db findMaster BUFx16f_ASAP7_75t_R] scan_en_buffer_root $root_net $items] root_input
$root_input connect $scan_en
puts "scan stitch: scan_en root BUFx16f_ASAP7_75t_R for [llength $items] buffers"

# Marked only now, because a dont_touch cell's pins can no longer be connected
foreach inst [$block getInsts] {
  if { [string match scan_en_buffer_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
