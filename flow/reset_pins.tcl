# Reset pins: the synchronizers' clear pins on a branch of their own, and the
# port gates at their output pins on chains of their own

proc reset_is_repeater { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![info exists ::reset_repeater($name)] } {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::reset_repeater($name) [expr { ![$master isBlock] && ![$master isSequential] && $cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) }]
  }
  return $::reset_repeater($name)
}

proc reset_is_inverter { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $cell ne "" && [get_property $cell is_inverter] }]
}

# An asynchronous clear or preset pin of a flip-flop
proc reset_is_clear { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isSequential] && [regexp {^(RESETN|SETN)$} [[$iterm getMTerm] getName]] }]
}

proc reset_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc reset_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Leaves below a net through buffers and inverters, each with its parity
proc reset_leaves { net parity } {
  set leaves {}
  foreach load [reset_loads $net] {
    set inst [$load getInst]
    if { ![reset_is_repeater $inst] } {
      lappend leaves [list $load $parity]
      continue
    }
    set output [reset_output $inst]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    lappend leaves {*}[reset_leaves [$output getNet] [expr { $parity ^ [reset_is_inverter $inst] }]]
  }
  return $leaves
}

# Reset pins: the inputs that reach a clear or preset pin through buffers
# and inverters
proc reset_ports { } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach leaf [reset_leaves $net 0] {
      if { [reset_is_clear [lindex $leaf 0]] } {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# The pin's clear pins move from wherever they hang to a buffer of their own
# beside the input buffer, on the pin's own net, and repeaters that drove
# nothing else go. Hold repair puts its delay cells on the first net of a
# path that it may change. Left alone, that was the pin's own net for the
# synchronizers' removal checks, and every port gate behind the input buffer
# took the delay too (rst_core_n to host_wr_ready -18.1 ps at SS, run r87).
# With the pin's own net held, the clear pins' padding can only go on their
# branch.
proc reset_branch { bterm cell } {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set name [$bterm getName]
  set loads [reset_loads $port_net]
  if { [llength $loads] != 1 || ![reset_is_repeater [[lindex $loads 0] getInst]] } {
    error "reset_pins: $name has no input buffer of its own"
  }
  set input_buffer [[lindex $loads 0] getInst]

  set clears {}
  foreach leaf [reset_leaves $port_net 0] {
    lassign $leaf iterm parity
    if { ![reset_is_clear $iterm] } {
      continue
    }
    if { $parity } {
      error "reset_pins: [[$iterm getInst] getName] sees $name inverted"
    }
    lappend clears $iterm
  }

  set branch_net [odb::dbNet_create $block ${name}_clear]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_clear_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $branch_net
  $buffer setLocation {*}[$input_buffer getLocation]
  $buffer setPlacementStatus PLACED
  set old_nets {}
  foreach iterm $clears {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch_net
  }

  # repeaters left without loads
  set removed 0
  set queue [lsort -unique $old_nets]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      if { [llength [reset_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![reset_is_repeater [$driver getInst]] || [$driver getInst] eq $input_buffer } {
        continue
      }
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set queue [lsort -unique $next]
  }
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  puts "reset_pins: $name: [llength $clears] clear pins on [$buffer getName] beside [$input_buffer getName],\
    $removed repeaters without loads removed"
}

# Nets from a reset pin to its port gates and to any other load that is not
# a clear pin. Held during hold repair, they leave it only the clear pins'
# branch and the nets behind the gates. The pin's own net stays held.
proc reset_gate_nets_below { net } {
  set gates 0
  foreach load [reset_loads $net] {
    set inst [$load getInst]
    if { ![reset_is_repeater $inst] } {
      set gates [expr { $gates || ![reset_is_clear $load] }]
      continue
    }
    set output [reset_output $inst]
    if { $output ne "NULL" && [$output getNet] ne "NULL" && [reset_gate_nets_below [$output getNet]] } {
      set gates 1
    }
  }
  if { $gates } {
    lappend ::reset_gate_nets $net
  }
  return $gates
}

proc reset_gate_nets { bterm } {
  set ::reset_gate_nets {}
  reset_gate_nets_below [$bterm getNet]
  return [lmap net $::reset_gate_nets { if { [llength [$net getBTerms]] > 0 } { continue }; set net }]
}

proc hold_reset_nets { hold } {
  set ports [reset_ports]
  if { [llength $ports] == 0 } {
    error "reset_pins: no input reaches a clear pin"
  }
  set count 0
  foreach bterm $ports {
    foreach net [reset_gate_nets $bterm] {
      $net setDoNotTouch $hold
      incr count
    }
  }
  puts "reset_pins: [expr { $hold ? {held} : {released} }] $count nets to the port gates of\
    [join [lmap bterm $ports { $bterm getName }] { and }]"
}

# Connections of held cells and nets are changed with their hold released
proc reset_connect { iterm net } {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    set old [$iterm getNet]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
  $net setDoNotTouch $net_held
}

proc reset_destroy { inst } {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
}

proc reset_destroy_net { net } {
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

proc reset_centre { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A cell's lower left corner for a place given by its centre, inside the core
proc reset_place { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# The output port that a gate reaches through buffers and inverters alone,
# and those cells, nearest the gate first
proc reset_port_of { gate } {
  set repeaters {}
  set inst $gate
  while { 1 } {
    set output [reset_output $inst]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      return {}
    }
    set net [$output getNet]
    if { [llength [$net getBTerms]] > 0 } {
      set bterm [lindex [$net getBTerms] 0]
      if { [$bterm getIoType] ne "OUTPUT" || [llength [reset_loads $net]] > 0 } {
        return {}
      }
      return [list $bterm $repeaters]
    }
    set loads [reset_loads $net]
    if { [llength $loads] != 1 } {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    if { ![reset_is_repeater $inst] } {
      return {}
    }
    lappend repeaters $inst
  }
}

proc reset_swap { inst master } {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# The pin's port gates stand at their output pins, and the pin's input cell
# drives them through chains of inverters of their own. Placement had left
# the gates near the reset pin or halfway, and the rest of the way to the
# ports on a small port buffer that repair may not size (rst_core_n to
# host_wr_ready -36.6 ps at SS under the hand-off constraints at 869.6 ps,
# a BUFx2 driving 80 um to the pin). The input buffer becomes an inverter,
# and an AND2 port gate with its port buffer a NAND2 and an inverter, which
# is about 35 ps faster on a path that has 164 ps between the pins. Gates
# closer together than cluster_span share a chain, and a chain has a cell
# about every step um along its way, in an odd count so that the gates see
# the pin as before. The chains run along the pin's own edge first and then
# up to their gates: up rst_core_n's column they crossed the clock's branch
# point above it, where two spine arms came out 15 um longer and the tap's
# registers clocked 14 ps later, and global routing took 2.3% of the cell
# area in hold buffers.
proc reset_trunk { bterm step cluster_span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$bterm getName]
  set port_net [$bterm getNet]
  set input_cell NULL
  foreach load [reset_loads $port_net] {
    if { [[$load getInst] getName] ne "${name}_clear_buffer" } {
      set input_cell [$load getInst]
    }
  }
  if { $input_cell eq "NULL" || ![reset_is_repeater $input_cell] } {
    error "reset_pins: $name has no input buffer"
  }
  set source [[reset_output $input_cell] getNet]

  # loads behind the input cell, and the repeaters on the way to them
  set leaves [reset_leaves $source [reset_is_inverter $input_cell]]
  set repeaters {}
  set queue [list $source]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      foreach load [reset_loads $net] {
        set inst [$load getInst]
        if { [reset_is_repeater $inst] } {
          lappend repeaters $inst
          lappend next [[reset_output $inst] getNet]
        }
      }
    }
    set queue $next
  }
  # A load that sees the pin inverted (synthesis may gate a valid with a NOR
  # of the inverted pin) keeps that parity on a chain of its own.
  set loads {}
  foreach leaf $leaves {
    lassign $leaf iterm parity
    if { [reset_is_clear $iterm] } {
      error "reset_pins: [[$iterm getInst] getName] is a clear pin behind the input buffer of $name"
    }
    lappend loads $iterm
    set load_parity($iterm) $parity
  }
  if { [llength $loads] == 0 } {
    return {}
  }

  # gates to their pins, each with the port's own cell beside it and none
  # between
  set gates 0
  foreach iterm $loads {
    set gate [$iterm getInst]
    set found [reset_port_of $gate]
    if { [llength $found] == 0 } {
      continue
    }
    lassign $found port cells
    if { [llength $cells] > 0 } {
      set port_cell [lindex $cells end]
      set between [lrange $cells 0 end-1]
      if { [llength [lsearch -all -inline -not -exact [lmap inst $between { reset_is_inverter $inst }] 0]] > 0 } {
        continue
      }
      reset_connect [$port_cell findITerm A] [[reset_output $gate] getNet]
      foreach inst $between {
        set net [[reset_output $inst] getNet]
        reset_destroy $inst
        reset_destroy_net $net
      }
      if { [string match AND2x* [[$gate getMaster] getName]] && ![reset_is_inverter $port_cell] } {
        reset_swap $gate NAND2x2_ASAP7_75t_SL
        reset_swap $port_cell INVx4_ASAP7_75t_SL
      }
    }
    lassign [reset_centre $port] x y
    if { [llength $cells] > 0 } {
      reset_place $port_cell $x $y
    }
    reset_place $gate $x $y
    incr gates
  }

  # every load hangs on the input cell's net, and the old repeaters go
  foreach iterm $loads {
    reset_connect $iterm $source
  }
  foreach inst $repeaters {
    set net [[reset_output $inst] getNet]
    reset_destroy $inst
    reset_destroy_net $net
  }
  if { ![reset_is_inverter $input_cell] } {
    reset_swap $input_cell INVx8_ASAP7_75t_SL
  }

  # clusters of loads of one parity, each around its first load
  set clusters {}
  foreach iterm $loads {
    lassign [reset_centre [$iterm getInst]] x y
    set joined 0
    for { set index 0 } { $index < [llength $clusters] } { incr index } {
      lassign [lindex $clusters $index] cx cy members parity
      if { $parity == $load_parity($iterm) && abs($x - $cx) + abs($y - $cy) <= $cluster_span * $dbu } {
        lset clusters $index 2 [concat $members [list $iterm]]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend clusters [list $x $y [list $iterm] $load_parity($iterm)]
    }
  }

  # a chain to each cluster, first along the pin's own edge
  lassign [reset_centre $input_cell] start_x start_y
  set die [$block getDieArea]
  set pin_box [$bterm getBBox]
  set along_x [expr { [$pin_box yMin] <= [$die yMin] || [$pin_box yMax] >= [$die yMax] }]
  set master [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
  set count 0
  set chain 0
  foreach cluster $clusters {
    lassign $cluster - - members parity
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [reset_centre [$iterm getInst]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set end_x [expr { $sx / [llength $members] }]
    set end_y [expr { $sy / [llength $members] }]
    set rise [expr { $end_y - $start_y }]
    set run [expr { $end_x - $start_x }]
    set length [expr { abs($rise) + abs($run) }]
    # The input cell inverts, so an odd count gives the pin's own polarity
    # and an even one its inverse.
    if { $parity } {
      set stages [expr { max(2, 2 * int(round($length / double($step * $dbu) / 2.0))) }]
    } else {
      set stages [expr { max(1, 2 * int(round(($length / double($step * $dbu) - 1) / 2.0)) + 1) }]
    }
    set net $source
    set first [expr { $along_x ? abs($run) : abs($rise) }]
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set along [expr { $length * $stage / double($stages) }]
      set step_x [expr { $along_x ? min($along, $first) : max(0.0, $along - $first) }]
      set step_y [expr { $along_x ? max(0.0, $along - $first) : min($along, $first) }]
      set x [expr { $start_x + ($run < 0 ? -$step_x : $step_x) }]
      set y [expr { $start_y + ($rise < 0 ? -$step_y : $step_y) }]
      set cell [odb::dbInst_create $block $master ${name}_trunk${chain}_${stage}]
      set output [odb::dbNet_create $block ${name}_trunk_net${chain}_${stage}]
      reset_connect [$cell findITerm A] $net
      [$cell findITerm Y] connect $output
      reset_place $cell $x $y
      set net $output
      incr count
    }
    foreach iterm $members {
      reset_connect $iterm $net
    }
    incr chain
  }
  puts "reset_pins: $name: $gates port gates at their pins, [llength $loads] loads on $chain chains of\
    $count cells, [llength $repeaters] repeaters removed"
  return [reset_gate_nets $bterm]
}

# The sizes of a cell's own kind in SLVT, which the trunk takes for speed
proc reset_kin { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^([A-Z0-9]+)x[0-9]+f?_(ASAP7_75t)_[A-Z]+$} $name - kind family] } {
    return [list $name]
  }
  set sizes {}
  foreach cell [get_lib_cells */${kind}x*_${family}_SL] {
    set size [get_name $cell]
    if { [regexp "^${kind}x\[0-9\]+f?_${family}_SL\$" $size] } {
      lappend sizes $size
    }
  }
  return [lsort -unique $sizes]
}

# Cells on the way from a reset pin to its port gates' ports, each with the
# pin through which the reset enters it: the input cell, the chains, the
# gates and the ports' own cells
proc reset_path_cells { bterm } {
  set name [$bterm getName]
  set cells {}
  foreach load [reset_loads [$bterm getNet]] {
    if { [[$load getInst] getName] ne "${name}_clear_buffer" } {
      lappend cells $load
    }
  }
  set queue [list [[reset_output [[lindex $cells 0] getInst]] getNet]]
  while { [llength $queue] > 0 } {
    set next {}
    foreach net $queue {
      foreach load [reset_loads $net] {
        lappend cells $load
        set inst [$load getInst]
        if { [reset_is_repeater $inst] } {
          lappend next [[reset_output $inst] getNet]
          continue
        }
        foreach repeater [lindex [reset_port_of $inst] 1] {
          lappend cells [$repeater findITerm A]
        }
      }
    }
    set queue $next
  }
  return $cells
}

# The gates' pins where the reset enters them, and the clear pins' buffer,
# whose paths run on through the synchronizers' clear arcs and share the
# pin's own net with the input cell
proc reset_score_pins { bterm cells } {
  set pins {}
  foreach iterm $cells {
    if { ![reset_is_repeater [$iterm getInst]] } {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  set clear [[ord::get_db_block] findInst "[$bterm getName]_clear_buffer"]
  if { $clear ne "NULL" } {
    lappend pins [sta::db_to_sta_pin [$clear findITerm A]]
  }
  return $pins
}

# Slack of the reset's paths summed over those pins, each counted up to cap ps
proc reset_trunk_score { pins cap } {
  set score 0.0
  foreach pin $pins {
    set score [expr { $score + min([get_property $pin slack_max], $cap) }]
  }
  return $score
}

# The cells from a reset pin to its ports are sized here for setup and then
# held, since repair may not see their paths: it goes by the worst end of
# the design, and in a trial on the tree step's database it took the gate
# to host_wr_ready down to AND2x2 and left that path at +3.0 ps where these
# sizes had given +12.7 ps. Each cell takes the size with the best sum of
# the slacks at the gates and at the clear pins' buffer, each counted up to
# cap ps so that no path is starved for the worst one, from the ports back,
# in two sweeps.
proc reset_size_trunk { bterm cap } {
  set cells [reset_path_cells $bterm]
  set pins [reset_score_pins $bterm $cells]
  for { set sweep 0 } { $sweep < 2 } { incr sweep } {
    foreach iterm [lreverse $cells] {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      set best -inf
      foreach size [reset_kin $inst] {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set score [reset_trunk_score $pins $cap]
        if { $score > $best + 0.05 } {
          set best $score
          set best_size $size
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best_size]
      $inst setDoNotTouch 1
    }
  }
  set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  puts [format "reset_pins: %s: %d cells to the ports sized and held, worst slack %.1f ps" \
    [$bterm getName] [llength $cells] $worst]
}
